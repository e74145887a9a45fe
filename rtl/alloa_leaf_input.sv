// Leaf port buffer: two entries behind a registered ready
//
// The buffer enters a core reset through the hub's registered copy, one edge
// after rst_n is first sampled low. The ready is also cleared by rst_n itself
// (port_enable), so that no transfer is taken at the second edge of a reset.
module alloa_leaf_input
  import alloa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,
  input  logic                 scan_en,

  input  logic                 leaf_valid,
  output logic                 leaf_ready,
  input  logic [TRI_BITS-1:0]  leaf_data,
  input  logic                 leaf_last,
  input  logic                 leaf_end,
  input  logic                 leaf_null,
  input  logic [3:0]           leaf_group,

  output logic                 head_valid,
  output logic [TRI_BITS-1:0]  head_data,
  output logic                 head_last,
  output logic                 head_end,
  output logic                 head_null,
  output logic [3:0]           head_group,
  input  logic                 head_pop,
  output logic                 empty
);

  localparam int WIDTH = TRI_BITS + 7;

  logic              tail_valid;
  logic [WIDTH-1:0]  port_word;
  logic [WIDTH-1:0]  head_word;
  logic [WIDTH-1:0]  tail_word;
  logic              push;
  logic [1:0]        count_next;
  logic              head_clk;
  logic              tail_clk;

  assign port_word = {leaf_group, leaf_null, leaf_end, leaf_last, leaf_data};
  assign push = leaf_valid & leaf_ready;
  assign count_next = 2'(head_valid) + 2'(tail_valid) + 2'(push) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      leaf_ready <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
      tail_valid <= (count_next == 2'd2);
      leaf_ready <= (count_next != 2'd2) && port_enable;
    end
  end

  // The gates open on anything that may move an entry; the pop itself is settled
  // too late in the cycle for a gate enable.
  rtt_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_valid | push),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rtt_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (head_valid & push),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_pop & tail_valid)
      head_word <= tail_word;
    else if (head_pop | ~head_valid)
      head_word <= port_word;
  end

  always_ff @(posedge tail_clk) begin
    tail_word <= port_word;
  end

  assign head_data = head_word[TRI_BITS-1:0];
  assign head_last = head_word[TRI_BITS];
  assign head_end = head_word[TRI_BITS+1];
  assign head_null = head_word[TRI_BITS+2];
  assign head_group = head_word[TRI_BITS+6:TRI_BITS+3];
  assign empty = ~head_valid;

  a_pop_needs_entry: assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid);

endmodule
