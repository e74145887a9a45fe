// Ray port buffer: two entries behind a registered ready
//
// The buffer enters a core reset through the hub's registered copy, one edge
// after rst_n is first sampled low. The ready is also cleared by rst_n itself
// (port_enable), so that no transfer is taken at the second edge of a reset.
module alloa_ray_input
  import alloa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_enable,
  input  logic                      scan_en,

  input  logic                      ray_valid,
  output logic                      ray_ready,
  input  logic [RAY_PORT_BITS-1:0]  ray_data,

  output logic                      head_valid,
  output logic [RAY_BITS-1:0]       head_ray,
  output logic                      head_last,
  input  logic                      head_pop
);

  localparam int WIDTH = RAY_BITS + 1;

  logic              tail_valid;
  logic [WIDTH-1:0]  port_word;
  logic [WIDTH-1:0]  head_word;
  logic [WIDTH-1:0]  tail_word;
  logic              push;
  logic [1:0]        count_next;
  logic              head_clk;
  logic              tail_clk;

  assign port_word = ray_data[WIDTH-1:0];
  assign push = ray_valid & ray_ready;
  assign count_next = 2'(head_valid) + 2'(tail_valid) + 2'(push) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
      tail_valid <= (count_next == 2'd2);
      ray_ready <= (count_next != 2'd2) && port_enable;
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

  assign head_ray = head_word[RAY_BITS-1:0];
  assign head_last = head_word[RAY_LAST_BIT];

  a_pop_needs_entry: assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid);

endmodule
