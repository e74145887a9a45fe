// Two-entry input buffer for one tile's results and group ends
module alloa_result_input
  import alloa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic                   res_end,
  input  logic [RESULT_BITS-1:0] res_data,

  output logic                   head_valid,
  output logic                   head_end,
  output logic [RESULT_BITS-1:0] head_data,
  input  logic                   pop
);

  logic                   full;
  logic                   ready_q;
  logic                   push;
  logic                   full_next;
  logic                   tail_end;
  logic [RESULT_BITS-1:0] tail_data;

  assign res_ready = ready_q;
  assign push = res_valid && ready_q;

  // Occupancy
  assign full_next = full ? !pop : (head_valid && push && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      full <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= full || push || (head_valid && !pop);
      full <= full_next;
      ready_q <= !full_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (full && pop) begin
      head_end <= tail_end;
      head_data <= tail_data;
    end else if (!full && (!head_valid || pop)) begin
      head_end <= res_end;
      head_data <= res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!full && head_valid && !pop) begin
      tail_end <= res_end;
      tail_data <= res_data;
    end
  end

endmodule
