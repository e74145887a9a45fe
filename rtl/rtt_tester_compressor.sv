// Carry-save reduction of a bit matrix to a few rows of the same sum
module rtt_tester_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2,
  parameter logic [ROWS-1:0][WIDTH-1:0] MASK = '1,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows
);

  // Rows are reduced three at a time by word-wide full adders, so every
  // level is a handful of vector operations. Bits outside MASK are zero and
  // synthesis removes the adders that only see zeros. The sum is kept
  // modulo 2^WIDTH, which is all the final adder uses.
  localparam int START = ROWS + 1;

  function automatic int rows_after(int count, int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      if (left > OUT_ROWS) begin
        left = 2 * (left / 3) + left % 3;
      end
    end
    return left;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(START, levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(START, level);
    logic [WIDTH-1:0] words [COUNT];

    if (level == 0) begin : g_start
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign words[row] = rows[row] & MASK[row];
      end
      assign words[ROWS] = CONSTANT;
    end else begin : g_reduce
      localparam int LAST = rows_after(START, level - 1);
      localparam int GROUPS = (LAST > OUT_ROWS) ? LAST / 3 : 0;
      localparam int PASS = LAST - 3 * GROUPS;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].words[3*group];
        assign b = g_level[level-1].words[3*group+1];
        assign c = g_level[level-1].words[3*group+2];
        assign words[2*group] = a ^ b ^ c;
        assign words[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 0; index < PASS; index++) begin : g_pass
        assign words[2*GROUPS+index] = g_level[level-1].words[3*GROUPS+index];
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < rows_after(START, LEVELS)) begin : g_word
      assign out_rows[row] = g_level[LEVELS].words[row];
    end else begin : g_zero
      assign out_rows[row] = '0;
    end
  end

endmodule
