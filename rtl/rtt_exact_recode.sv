// Radix-4 Booth recoding of a 17-bit multiplier operand, with the product's sign folded in
module rtt_exact_recode (
  input  logic [16:0] y,
  input  logic        negate,
  output logic [8:0]  one,
  output logic [8:0]  two,
  output logic [8:0]  sign
);

  logic [18:0] window;

  assign window = {y[16], y, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      one[i] = window[2*i+1] ^ window[2*i];
      two[i] = (window[2*i+2] ^ window[2*i+1]) & ~(window[2*i+1] ^ window[2*i]);
      sign[i] = window[2*i+2] ^ negate;
    end
  end

endmodule
