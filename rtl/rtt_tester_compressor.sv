// Dadda reduction of a bit matrix to a few rows of the same sum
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

  // Only the bits under MASK are read, and CONSTANT adds a fixed 1 to a
  // column. Every stage brings each column down to the next Dadda height
  // with full adders and at most one half adder, so the plan is fixed at
  // elaboration and the wiring below only follows it.
  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;

  function automatic int rank(int row, int column);
    int count;
    count = 0;
    for (int above = 0; above < row; above++) begin
      count += int'(MASK[above][column]);
    end
    return count;
  endfunction

  function automatic int start_height(int column);
    return rank(ROWS, column) + int'(CONSTANT[column]);
  endfunction

  function automatic int tallest();
    int most;
    most = OUT_ROWS;
    for (int column = 0; column < WIDTH; column++) begin
      if (start_height(column) > most) begin
        most = start_height(column);
      end
    end
    return most;
  endfunction

  function automatic int dadda(int index);
    int height;
    height = 2;
    for (int step = 0; step < index; step++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int dadda_index(int height);
    int index;
    index = 0;
    while (dadda(index + 1) <= height) begin
      index++;
    end
    return index;
  endfunction

  function automatic int first_index();
    int index;
    index = dadda_index(OUT_ROWS);
    while (dadda(index + 1) < tallest()) begin
      index++;
    end
    return index;
  endfunction

  localparam int TALLEST = tallest();
  localparam int FIRST = first_index();
  localparam int STAGES = (TALLEST > OUT_ROWS) ? FIRST - dadda_index(OUT_ROWS) + 1 : 0;

  // Heights, full adders and half adders of every stage and column, in one
  // pass; the tables keep elaboration fast however many places read them.
  typedef logic [STAGES:0][WIDTH-1:0][7:0] table_t;

  function automatic table_t plan(int item);
    table_t result;
    int     height [WIDTH];
    int     next [WIDTH];
    int     carry;
    int     excess;
    int     full;
    int     half;
    result = '0;
    for (int column = 0; column < WIDTH; column++) begin
      height[column] = start_height(column);
    end
    for (int stage = 0; stage <= STAGES; stage++) begin
      carry = 0;
      for (int column = 0; column < WIDTH; column++) begin
        excess = (stage < STAGES) ? height[column] + carry - dadda(FIRST - stage) : 0;
        if (excess < 0) begin
          excess = 0;
        end
        full = excess / 2;
        half = excess % 2;
        next[column] = height[column] - 2 * full - half + carry;
        carry = full + half;
        if (item == FULL) begin
          result[stage][column] = 8'(full);
        end else if (item == HALF) begin
          result[stage][column] = 8'(half);
        end else begin
          result[stage][column] = 8'(height[column]);
        end
      end
      height = next;
    end
    return result;
  endfunction

  localparam table_t HEIGHTS = plan(HEIGHT);
  localparam table_t FULL_COUNTS = plan(FULL);
  localparam table_t HALF_COUNTS = plan(HALF);

  // Place in the next stage where the carries from the column below begin
  function automatic int carry_base(int stage, int column);
    return int'(HEIGHTS[stage][column]) - 2 * int'(FULL_COUNTS[stage][column]) - int'(HALF_COUNTS[stage][column]);
  endfunction

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage
    logic [TALLEST-1:0] bits [WIDTH];

    if (stage == 0) begin : g_start
      // The masked bits, then the constant
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        for (genvar row = 0; row < ROWS; row++) begin : g_row
          if (MASK[row][column]) begin : g_bit
            assign bits[column][rank(row, column)] = rows[row][column];
          end
        end
        if (CONSTANT[column]) begin : g_constant
          assign bits[column][rank(ROWS, column)] = 1'b1;
        end
        if (start_height(column) < TALLEST) begin : g_empty
          assign bits[column][TALLEST-1:start_height(column)] = '0;
        end
      end
    end else begin : g_reduce
      // Sums first, then the bits that pass, then the carries from below
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int LAST = stage - 1;
        localparam int BITS = int'(HEIGHTS[LAST][column]);
        localparam int FULLS = int'(FULL_COUNTS[LAST][column]);
        localparam int HALFS = int'(HALF_COUNTS[LAST][column]);
        localparam int USED = 3 * FULLS + 2 * HALFS;
        localparam int SUMS = FULLS + HALFS;
        localparam int CARRIES = (column > 0) ? int'(FULL_COUNTS[LAST][column-1]) + int'(HALF_COUNTS[LAST][column-1]) : 0;
        localparam int NEXT_BITS = carry_base(LAST, column) + CARRIES;
        localparam int UPPER_BASE = (column + 1 < WIDTH) ? carry_base(LAST, column + 1) : 0;

        for (genvar index = 0; index < FULLS; index++) begin : g_full
          logic a;
          logic b;
          logic c;

          assign a = g_stage[LAST].bits[column][3*index];
          assign b = g_stage[LAST].bits[column][3*index+1];
          assign c = g_stage[LAST].bits[column][3*index+2];
          assign bits[column][index] = a ^ b ^ c;
          if (column + 1 < WIDTH) begin : g_carry
            assign bits[column+1][UPPER_BASE+index] = (a & b) | (a & c) | (b & c);
          end
        end

        for (genvar index = 0; index < HALFS; index++) begin : g_half
          logic a;
          logic b;

          assign a = g_stage[LAST].bits[column][3*FULLS+2*index];
          assign b = g_stage[LAST].bits[column][3*FULLS+2*index+1];
          assign bits[column][FULLS+index] = a ^ b;
          if (column + 1 < WIDTH) begin : g_carry
            assign bits[column+1][UPPER_BASE+FULLS+index] = a & b;
          end
        end

        for (genvar index = 0; index < BITS - USED; index++) begin : g_pass
          assign bits[column][SUMS+index] = g_stage[LAST].bits[column][USED+index];
        end

        if (NEXT_BITS < TALLEST) begin : g_empty
          assign bits[column][TALLEST-1:NEXT_BITS] = '0;
        end
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      assign out_rows[row][column] = g_stage[STAGES].bits[column][row];
    end
  end

endmodule
