// Result side of the hub: tile results into the hit table, retired groups out
//
// Every tile's results and group ends enter a two-entry buffer at the hub.
// One arbiter feeds a single commit stream into the hit table and shares the
// table's read port with the retire reads. A retired group's results leave
// through a small queue on the hit port, and the group is handed back to the
// stream side once its last result is delivered.
module alloa_results
  import alloa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hit_enable,

  input  logic [TILES-1:0]                  res_valid,
  output logic [TILES-1:0]                  res_ready,
  input  logic [TILES-1:0]                  res_end,
  input  logic [TILES-1:0][RESULT_BITS-1:0] res_data,

  input  logic                              ray_write_valid,
  input  logic [RAY_ID_BITS-1:0]            ray_write_id,
  input  logic [(1 << RAY_ID_BITS)-1:0]     lane_live,
  output logic                              group_free_valid,
  output logic [3:0]                        group_free_id,

  output logic                              hit_valid,
  input  logic                              hit_ready,
  output logic [HIT_BITS-1:0]               hit_data
);

  logic [TILES-1:0]                  head_valid;
  logic [TILES-1:0]                  head_end;
  logic [TILES-1:0][RESULT_BITS-1:0] head_data;
  logic [TILES-1:0]                  pop;

  logic                              commit_valid;
  logic                              end_valid;
  logic [RESULT_BITS-1:0]            winner_data;

  logic                              retire_request;
  logic                              retire_needs_port;
  logic                              retire_grant;

  logic                              commit_read_valid;
  logic [RAY_ID_BITS-1:0]            commit_read_ray;
  logic                              retire_read_valid;
  logic [RAY_ID_BITS-1:0]            retire_read_ray;
  logic [47:0]                       read_data;
  logic                              write_valid;
  logic [RAY_ID_BITS-1:0]            write_ray;
  logic [47:0]                       write_data;
  logic [(1 << RAY_ID_BITS)-1:0]     written;

  logic                              result_valid;
  logic                              result_hit;
  logic [RAY_ID_BITS-1:0]            result_ray;
  logic                              result_last;
  logic [3:0]                        queue_used;
  logic                              empty_free;
  logic [3:0]                        empty_free_group;
  logic                              last_delivered;
  logic [3:0]                        last_group;

  // Tile inputs
  for (genvar tile = 0; tile < TILES; tile++) begin : g_input
    alloa_result_input u_input (
      .clk        (clk),
      .rst_n      (rst_n),
      .res_valid  (res_valid[tile]),
      .res_ready  (res_ready[tile]),
      .res_end    (res_end[tile]),
      .res_data   (res_data[tile]),
      .head_valid (head_valid[tile]),
      .head_end   (head_end[tile]),
      .head_data  (head_data[tile]),
      .pop        (pop[tile])
    );
  end

  alloa_result_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_end          (head_end),
    .head_data         (head_data),
    .pop               (pop),
    .commit_valid      (commit_valid),
    .end_valid         (end_valid),
    .winner_data       (winner_data),
    .retire_request    (retire_request),
    .retire_needs_port (retire_needs_port),
    .retire_grant      (retire_grant)
  );

  alloa_commit u_commit (
    .clk             (clk),
    .rst_n           (rst_n),
    .commit_valid    (commit_valid),
    .commit_data     (winner_data),
    .ray_write_valid (ray_write_valid),
    .ray_write_id    (ray_write_id),
    .read_valid      (commit_read_valid),
    .read_ray        (commit_read_ray),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_ray       (write_ray),
    .write_data      (write_data),
    .written         (written)
  );

  // The arbiter never grants the read port to both readers in one cycle
  alloa_hit_table u_hit_table (
    .clk         (clk),
    .read_valid  (commit_read_valid || retire_read_valid),
    .read_ray    (retire_read_valid ? retire_read_ray : commit_read_ray),
    .read_data   (read_data),
    .write_valid (write_valid),
    .write_ray   (write_ray),
    .write_data  (write_data)
  );

  alloa_retire u_retire (
    .clk               (clk),
    .rst_n             (rst_n),
    .end_valid         (end_valid),
    .end_group         (winner_data[55:52]),
    .written           (written),
    .lane_live         (lane_live),
    .retire_request    (retire_request),
    .retire_needs_port (retire_needs_port),
    .retire_grant      (retire_grant),
    .read_valid        (retire_read_valid),
    .read_ray          (retire_read_ray),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_ray        (result_ray),
    .result_last       (result_last),
    .queue_used        (queue_used),
    .empty_free        (empty_free),
    .empty_free_group  (empty_free_group)
  );

  alloa_hit_output u_hit_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_enable     (hit_enable),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_ray     (result_ray),
    .result_last    (result_last),
    .read_data      (read_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .queue_used     (queue_used),
    .last_delivered (last_delivered),
    .last_group     (last_group)
  );

  // Group free, registered; the two sources never fire together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free_valid <= 1'b0;
    end else begin
      group_free_valid <= last_delivered || empty_free;
    end
  end

  always_ff @(posedge clk) begin
    if (last_delivered || empty_free) begin
      group_free_id <= last_delivered ? last_group : empty_free_group;
    end
  end

endmodule
