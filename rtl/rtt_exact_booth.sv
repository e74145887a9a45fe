// Booth multiplier of the exact unit, 34 bits by nine recoded digits, product in carry-save form
//
// Digit i stands for (two ? 2 : one ? 1 : 0) * (sign ? -1 : 1) * 4^i. The
// rows are biased so that every one is a non-negative number, and the
// carry-save pair then adds up exactly, with no lost carry, to
// sum + carry + sign[8] * 2^16 = x * (digits) + 87381 * 2^35.
// The user adds sign[8], the last row's increment, and takes the bias off.
module rtt_exact_booth (
  input  logic [33:0] x,
  input  logic [8:0]  one,
  input  logic [8:0]  two,
  input  logic [8:0]  sign,
  output logic [51:0] sum,
  output logic [51:0] carry
);

  localparam int DIGITS = 9;
  localparam int WIDTH = 52;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[WIDTH-2:0], 1'b0};
  endfunction

  logic [35:0]      x_single;
  logic [35:0]      x_double;
  logic [WIDTH-1:0] rows [DIGITS];

  assign x_single = {{2{x[33]}}, x};
  assign x_double = {x[33], x, 1'b0};

  // Partial products
  // Each row is d*x - sign with its top bit inverted, that is d*x - sign + 2^35,
  // and the next row carries the sign back in at its empty low position.
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [35:0] row;
      row = (({36{one[i]}} & x_single) | ({36{two[i]}} & x_double)) ^ {36{sign[i]}};
      rows[i] = WIDTH'({~row[35], row[34:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = sign[i-1];
      end
    end
  end

  // Carry-save tree, nine rows to two
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];

  assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);

  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);

  assign {sum, carry} = compress(level3[0], level3[1], level2[3]);

endmodule
