// The result path sends the exact unit's hits and the due group ends in order
// through a two-entry buffer onto the registered res_* pins. An end is due
// when every replay queued before it has left the exact unit. It then goes
// ahead of the exact unit's next output, so it follows exactly the hits of
// those replays.
module rtt_tile_results
  import alloa_pkg::*;
#(
  parameter int TAG_BITS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   end_valid,
  input  logic [3:0]             end_group,
  input  logic [TAG_BITS-1:0]    end_tag,
  output logic                   end_pop,

  input  logic                   exact_valid,
  output logic                   exact_ready,
  input  logic                   exact_hit,
  input  logic [31:0]            exact_dist,
  input  logic [15:0]            exact_tri_id,
  input  logic [7:0]             exact_ray_id,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic                   res_end,
  output logic [RESULT_BITS-1:0] res_data,
  output logic                   stat_replay
);

  logic [TAG_BITS-1:0]    retired;
  logic                   end_due;
  logic                   take;
  logic                   item_valid;
  logic [RESULT_BITS-1:0] item_data;
  logic                   spare_valid;
  logic                   spare_end;
  logic [RESULT_BITS-1:0] spare_data;
  logic                   output_free;

  // Next item
  assign end_due     = end_valid && end_tag == retired;
  assign end_pop     = end_due && !spare_valid;
  assign exact_ready = !spare_valid && !end_due;
  assign take        = exact_valid && exact_ready;
  assign item_valid  = end_pop || (take && exact_hit);
  assign item_data   = end_pop ? {end_group, {(RESULT_BITS-4){1'b0}}}
                               : {exact_ray_id, exact_tri_id, exact_dist};

  // Output register and spare entry
  assign output_free = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired     <= '0;
      stat_replay <= 1'b0;
      res_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      retired     <= retired + TAG_BITS'(take);
      stat_replay <= take;
      if (output_free) begin
        res_valid   <= spare_valid || item_valid;
        spare_valid <= 1'b0;
      end else if (item_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_end  <= spare_valid ? spare_end : end_pop;
      res_data <= spare_valid ? spare_data : item_data;
    end
    if (!spare_valid) begin
      spare_end  <= end_pop;
      spare_data <= item_data;
    end
  end

  // Result checks
  assert property (@(posedge clk) disable iff (!rst_n) spare_valid |-> !item_valid);

endmodule
