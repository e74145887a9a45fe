// Group ends waiting for their replays. We count every replay queued, modulo
// 64, and tag each end with that count including the replays of its own
// entry. The end is due once as many replays have left the exact unit.
module rtt_end_fifo
  import alloa_pkg::*;
#(
  parameter int TAG_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  accept,
  input  logic                  entry_end,
  input  logic [3:0]            entry_group,
  input  logic [TESTER_BITS:0]  entry_replays,
  output logic                  full,
  output logic                  full_next,

  output logic                  head_valid,
  output logic [3:0]            head_group,
  output logic [TAG_BITS-1:0]   head_tag,
  input  logic                  pop
);

  localparam int INDEX_BITS = $clog2(END_DEPTH);
  localparam int COUNT_BITS = $clog2(END_DEPTH + 1);

  logic [TAG_BITS-1:0]   queued;
  logic [TAG_BITS-1:0]   entry_tag;
  logic                  push;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] head_next;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_pushed;
  logic [3:0]            group [END_DEPTH];
  logic [TAG_BITS-1:0]   tag [END_DEPTH];

  // Accept comes late from the verdict, so it only selects between values
  // that we form without it.
  assign entry_tag    = queued + TAG_BITS'(entry_replays);
  assign push         = accept && entry_end;
  assign head_next    = head + INDEX_BITS'(pop);
  assign count_kept   = count - COUNT_BITS'(pop);
  assign count_pushed = count_kept + 1'b1;
  assign full_next    = push ? count_pushed == COUNT_BITS'(END_DEPTH) : count_kept == COUNT_BITS'(END_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued     <= '0;
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      full       <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (accept) begin
        queued <= entry_tag;
      end
      head       <= head_next;
      tail       <= tail + INDEX_BITS'(push);
      count      <= push ? count_pushed : count_kept;
      full       <= full_next;
      head_valid <= push || count_kept != '0;
    end
  end

  // The free tail entry takes the verdict's end in every cycle, and a push
  // only moves the tail past it.
  always_ff @(posedge clk) begin
    if (!full) begin
      group[tail] <= entry_group;
      tag[tail]   <= entry_tag;
    end
  end

  // Head entry in a register of its own, so that its tag is ready early in
  // the cycle. A push into an empty FIFO goes straight to it.
  always_ff @(posedge clk) begin
    if (push && count_kept == '0) begin
      head_group <= entry_group;
      head_tag   <= entry_tag;
    end else begin
      head_group <= group[head_next];
      head_tag   <= tag[head_next];
    end
  end

  // End checks
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
