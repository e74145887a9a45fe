// Radix-4 Booth digits of a signed multiplier, each as {negative, two, one}
module rtt_tester_booth_encode #(
  parameter int Y_WIDTH = 12,
  localparam int DIGITS = (Y_WIDTH + 1) / 2
) (
  input  logic [Y_WIDTH-1:0]         y,
  output logic [DIGITS-1:0][2:0]     digits
);

  logic [2*DIGITS:0] y_padded;

  assign y_padded = {(2 * DIGITS)'(signed'(y)), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group;

    assign group = y_padded[2*digit +: 3];
    assign digits[digit][0] = group[1] ^ group[0];
    assign digits[digit][1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign digits[digit][2] = group[2];
  end

endmodule
