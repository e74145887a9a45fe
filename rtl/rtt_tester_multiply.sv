// Sum of Booth products and an addend, reduced to a few carry-save rows
module rtt_tester_multiply #(
  parameter int COUNT = 1,
  parameter int X_WIDTH = 12,
  parameter int DIGITS = 6,
  parameter logic [COUNT-1:0] NEGATE = '0,
  parameter int ADDEND_WIDTH = 0,
  parameter int ADDEND_SHIFT = 0,
  parameter int WIDTH = 24,
  parameter int OUT_ROWS = 2,
  localparam int ADDEND_BITS = (ADDEND_WIDTH > 0) ? ADDEND_WIDTH : 1
) (
  input  logic [COUNT-1:0][X_WIDTH-1:0]     x,
  input  logic [COUNT-1:0][DIGITS-1:0][2:0] digits,
  input  logic [ADDEND_BITS-1:0]            addend,
  output logic [OUT_ROWS-1:0][WIDTH-1:0]    rows
);

  // Each digit row is a signed word of X_WIDTH+1 bits. We invert its sign
  // bit and add the weight this takes away back as a constant, and treat a
  // signed addend the same way, so that no row needs sign extension. All the
  // constants of the sum meet in one word.
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int ROWS = COUNT * PRODUCT_ROWS + ((ADDEND_WIDTH > 0) ? 1 : 0);

  function automatic logic [ROWS-1:0][WIDTH-1:0] row_mask();
    logic [ROWS-1:0][WIDTH-1:0] mask;
    mask = '0;
    for (int product = 0; product < COUNT; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        for (int bit_index = 0; bit_index <= X_WIDTH; bit_index++) begin
          if (2 * digit + bit_index < WIDTH) begin
            mask[product*PRODUCT_ROWS+digit][2*digit+bit_index] = 1'b1;
          end
        end
        if (2 * digit < WIDTH) begin
          mask[product*PRODUCT_ROWS+DIGITS][2*digit] = 1'b1;
        end
      end
    end
    for (int bit_index = 0; bit_index < ADDEND_WIDTH; bit_index++) begin
      if (ADDEND_SHIFT + bit_index < WIDTH) begin
        mask[ROWS-1][ADDEND_SHIFT+bit_index] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < COUNT; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (X_WIDTH + 2 * digit));
      end
    end
    if (ADDEND_WIDTH > 0) begin
      total = total - (WIDTH'(1) << (ADDEND_WIDTH - 1 + ADDEND_SHIFT));
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] matrix_rows;

  for (genvar product = 0; product < COUNT; product++) begin : g_product
    logic [X_WIDTH:0]    x_wide;
    logic [DIGITS-1:0]   negative;
    logic [WIDTH-1:0]    negative_row;

    assign x_wide = (X_WIDTH + 1)'(signed'(x[product]));

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic             one;
      logic             two;
      logic [X_WIDTH:0] select;
      logic [X_WIDTH:0] bits;

      assign one = digits[product][digit][0];
      assign two = digits[product][digit][1];
      assign negative[digit] = digits[product][digit][2] ^ NEGATE[product];
      assign select = ({(X_WIDTH + 1){one}} & x_wide) | ({(X_WIDTH + 1){two}} & {x_wide[X_WIDTH-1:0], 1'b0});
      assign bits = select ^ {(X_WIDTH + 1){negative[digit]}};
      assign matrix_rows[product*PRODUCT_ROWS+digit] = WIDTH'({~bits[X_WIDTH], bits[X_WIDTH-1:0]}) << (2 * digit);
    end

    // The +1 of each negative digit
    always_comb begin
      negative_row = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        negative_row[2*digit] = negative[digit];
      end
    end

    assign matrix_rows[product*PRODUCT_ROWS+DIGITS] = negative_row;
  end

  if (ADDEND_WIDTH > 0) begin : g_addend
    assign matrix_rows[ROWS-1] = WIDTH'({~addend[ADDEND_WIDTH-1], addend[ADDEND_WIDTH-2:0]}) << ADDEND_SHIFT;
  end

  rtt_tester_compressor #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (OUT_ROWS),
    .MASK     (row_mask()),
    .CONSTANT (sign_constant())
  ) u_compressor (
    .rows     (matrix_rows),
    .out_rows (rows)
  );

endmodule
