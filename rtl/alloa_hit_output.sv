// Output queue of the hit port: a head register on the port and three entries behind it
module alloa_hit_output
  import alloa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hit_enable,

  input  logic                   result_valid,
  input  logic                   result_hit,
  input  logic [RAY_ID_BITS-1:0] result_ray,
  input  logic                   result_last,
  input  logic [47:0]            read_data,

  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [HIT_BITS-1:0]    hit_data,

  output logic [3:0]             queue_used,
  output logic                   last_delivered,
  output logic [3:0]             last_group
);

  localparam int BACK = 3;
  localparam int ENTRY_BITS = 1 + 1 + RAY_ID_BITS + 48;

  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic                  head_valid_next;
  logic [ENTRY_BITS-1:0] back [BACK];
  logic [ENTRY_BITS-1:0] back_head;
  logic [1:0]            back_count;
  logic [1:0]            read_slot;
  logic [1:0]            write_slot;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head_next;
  logic                  pop;

  // Entry: last flag, hit flag, ray ID, triangle ID and distance
  assign incoming = {result_last, result_hit, result_ray, result_hit ? read_data : 48'b0};

  assign hit_data = {{(HIT_BITS - 57){1'b0}}, head[56:0]};
  assign pop = hit_valid && hit_ready;

  assign last_delivered = pop && head[ENTRY_BITS-1];
  assign last_group = head[55:52];

  assign queue_used = {back_count == 2'd3, back_count >= 2'd2, back_count != 2'd0, head_valid};

  // Moves, worked out for a head that stays (case 0) and for one that
  // hit_ready pops (case 1). hit_ready arrives late in the cycle, so it only
  // picks between the two at the registers' inputs.
  logic [1:0]                 free;
  logic [1:0]                 take;
  logic [1:0]                 push;
  logic [1:0]                 valid_next;
  logic [1:0][1:0]            count_next;
  logic [1:0][1:0]            read_next;
  logic [1:0][1:0]            write_next;
  logic [1:0][ENTRY_BITS-1:0] head_moved;

  assign free[0] = !head_valid;
  assign free[1] = !head_valid || hit_valid;
  for (genvar c = 0; c < 2; c++) begin : g_case
    assign take[c] = free[c] && back_count != 2'd0;
    assign push[c] = result_valid && !(free[c] && back_count == 2'd0);
    assign valid_next[c] = free[c] ? (back_count != 2'd0 || result_valid) : 1'b1;
    assign count_next[c] = back_count + 2'(push[c]) - 2'(take[c]);
    assign read_next[c] = !take[c] ? read_slot : (read_slot == 2'(BACK - 1)) ? 2'd0 : read_slot + 2'd1;
    assign write_next[c] = !push[c] ? write_slot : (write_slot == 2'(BACK - 1)) ? 2'd0 : write_slot + 2'd1;
    assign head_moved[c] = free[c] ? head_next : head;
  end
  assign head_valid_next = hit_ready ? valid_next[1] : valid_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      hit_valid <= 1'b0;
      back_count <= '0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      head_valid <= head_valid_next;
      hit_valid <= head_valid_next && hit_enable;
      back_count <= hit_ready ? count_next[1] : count_next[0];
      read_slot <= hit_ready ? read_next[1] : read_next[0];
      write_slot <= hit_ready ? write_next[1] : write_next[0];
    end
  end

  // Oldest entry; a slot index of 3 never occurs, and reads entry 0 so that
  // no index runs past the array
  always_comb begin
    back_head = back[0];
    for (int slot = 1; slot < BACK; slot++) begin
      if (read_slot == 2'(slot)) begin
        back_head = back[slot];
      end
    end
  end

  // Entries; the free slot takes every result, whether or not it stays there
  assign head_next = back_count != 2'd0 ? back_head : incoming;
  always_ff @(posedge clk) begin
    head <= hit_ready ? head_moved[1] : head_moved[0];
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BACK; slot++) begin
      if (result_valid && write_slot == 2'(slot)) begin
        back[slot] <= incoming;
      end
    end
  end

endmodule
