// The tester tile filters each broadcast triangle against the rays of its
// testers and sends the pairs they cannot settle through the replay queue to
// the exact unit. The stream logic decides at the verdict whether an entry is
// processed, accepted or refused, and group ends return on the result pins
// behind the results of the replays queued before them.
module rtt_tile
  import alloa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     bc_valid,
  input  logic [SEQ_BITS-1:0]      bc_seq,
  input  logic [EPOCH_BITS-1:0]    bc_epoch,
  input  logic                     bc_slot,
  input  logic [3:0]               bc_group,
  input  logic                     bc_null,
  input  logic                     bc_end,
  input  logic [TRI_BITS-1:0]      bc_tri,

  input  logic                     rl_valid,
  input  logic [TESTER_BITS-1:0]   rl_tester,
  input  logic                     rl_slot,
  input  logic                     rl_live,
  input  logic [RAY_BITS-1:0]      rl_ray,

  output logic                     refuse_valid,
  output logic [SEQ_BITS-1:0]      refuse_seq,
  output logic [EPOCH_BITS-1:0]    refuse_epoch,
  output logic                     room,

  output logic                     res_valid,
  input  logic                     res_ready,
  output logic                     res_end,
  output logic [RESULT_BITS-1:0]   res_data,

  output logic [TESTER_BITS:0]     stat_tests,
  output logic                     stat_replay,

  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  localparam int T = TESTERS_PER_TILE;
  localparam int TAG_BITS = 6;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Ray registers
  logic [T-1:0]                 test_slot;
  logic [T-1:0][RAY_BITS-1:0]   test_ray;
  logic [T-1:0][15:0]           test_tq;
  logic [T-1:0]                 test_far_off;
  logic [T-1:0]                 test_live;
  logic [T-1:0]                 test_no_hit;
  logic                         verdict_slot;
  logic [T-1:0][RAY_BITS-1:0]   verdict_ray;
  logic [T-1:0]                 verdict_live;

  rtt_ray_registers u_rays (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rl_valid     (rl_valid),
    .rl_tester    (rl_tester),
    .rl_slot      (rl_slot),
    .rl_live      (rl_live),
    .rl_ray       (rl_ray),
    .test_slot    (test_slot),
    .test_ray     (test_ray),
    .test_tq      (test_tq),
    .test_far_off (test_far_off),
    .test_live    (test_live),
    .test_no_hit  (test_no_hit),
    .verdict_slot (verdict_slot),
    .verdict_ray  (verdict_ray),
    .verdict_live (verdict_live)
  );

  // Stream and verdict
  logic [T-1:0]          test_valid;
  logic [TRI_BITS-1:0]   test_tri;
  logic [T-1:0]          tester_valid;
  logic [T-1:0]          tester_replay;
  logic [T:1]            queue_space;
  logic                  queue_space_next;
  logic                  queue_push;
  logic [T-1:0]          queue_replay;
  logic [TRI_BITS-1:0]   queue_tri;
  logic                  end_full;
  logic                  end_full_next;
  logic                  end_entry;
  logic [3:0]            end_entry_group;
  logic [TESTER_BITS:0]  end_entry_replays;

  rtt_tile_stream u_stream (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bc_valid         (bc_valid),
    .bc_seq           (bc_seq),
    .bc_epoch         (bc_epoch),
    .bc_slot          (bc_slot),
    .bc_group         (bc_group),
    .bc_null          (bc_null),
    .bc_end           (bc_end),
    .bc_tri           (bc_tri),
    .test_slot        (test_slot),
    .test_live        (test_live),
    .test_no_hit      (test_no_hit),
    .test_valid       (test_valid),
    .test_tri         (test_tri),
    .tester_valid     (tester_valid),
    .tester_replay    (tester_replay),
    .verdict_slot     (verdict_slot),
    .verdict_live     (verdict_live),
    .queue_space      (queue_space),
    .queue_space_next (queue_space_next),
    .queue_push       (queue_push),
    .queue_replay     (queue_replay),
    .queue_tri        (queue_tri),
    .end_full         (end_full),
    .end_full_next    (end_full_next),
    .end_entry        (end_entry),
    .end_group        (end_entry_group),
    .end_replays      (end_entry_replays),
    .refuse_valid     (refuse_valid),
    .refuse_seq       (refuse_seq),
    .refuse_epoch     (refuse_epoch),
    .room             (room),
    .stat_tests       (stat_tests)
  );

  // Testers
  for (genvar t = 0; t < T; t++) begin : g_tester
    rtt_tester u_tester (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (test_valid[t]),
      .in_tri     (test_tri),
      .in_ray     (test_ray[t]),
      .in_tq      (test_tq[t]),
      .in_far_off (test_far_off[t]),
      .out_valid  (tester_valid[t]),
      .out_replay (tester_replay[t])
    );
  end

  // Replay queue
  logic                exact_in_valid;
  logic                exact_in_ready;
  logic [TRI_BITS-1:0] exact_in_tri;
  logic [RAY_BITS-1:0] exact_in_ray;

  rtt_replay_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_replay (queue_replay),
    .push_tri    (queue_tri),
    .push_ray    (verdict_ray),
    .space       (queue_space),
    .space_next  (queue_space_next),
    .out_valid   (exact_in_valid),
    .out_ready   (exact_in_ready),
    .out_tri     (exact_in_tri),
    .out_ray     (exact_in_ray)
  );

  // Exact unit
  logic        exact_out_valid;
  logic        exact_out_ready;
  logic        exact_out_hit;
  logic [31:0] exact_out_dist;
  logic [15:0] exact_out_tri_id;
  logic [7:0]  exact_out_ray_id;

  rtt_exact u_exact (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (exact_in_valid),
    .in_ready   (exact_in_ready),
    .in_tri     (exact_in_tri),
    .in_ray     (exact_in_ray),
    .out_valid  (exact_out_valid),
    .out_ready  (exact_out_ready),
    .out_hit    (exact_out_hit),
    .out_dist   (exact_out_dist),
    .out_tri_id (exact_out_tri_id),
    .out_ray_id (exact_out_ray_id)
  );

  // Group ends
  logic                end_valid;
  logic [3:0]          end_group;
  logic [TAG_BITS-1:0] end_tag;
  logic                end_pop;

  rtt_end_fifo #(
    .TAG_BITS (TAG_BITS)
  ) u_ends (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (queue_push),
    .entry_end     (end_entry),
    .entry_group   (end_entry_group),
    .entry_replays (end_entry_replays),
    .full          (end_full),
    .full_next     (end_full_next),
    .head_valid    (end_valid),
    .head_group    (end_group),
    .head_tag      (end_tag),
    .pop           (end_pop)
  );

  // Results
  rtt_tile_results #(
    .TAG_BITS (TAG_BITS)
  ) u_results (
    .clk          (clk),
    .rst_n        (rst_n),
    .end_valid    (end_valid),
    .end_group    (end_group),
    .end_tag      (end_tag),
    .end_pop      (end_pop),
    .exact_valid  (exact_out_valid),
    .exact_ready  (exact_out_ready),
    .exact_hit    (exact_out_hit),
    .exact_dist   (exact_out_dist),
    .exact_tri_id (exact_out_tri_id),
    .exact_ray_id (exact_out_ray_id),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_end      (res_end),
    .res_data     (res_data),
    .stat_replay  (stat_replay)
  );

  // Tile checks

  // End tags count replays modulo 64. Half of that is far more than the queue
  // and the exact unit hold, so we flag a larger backlog before tags alias.
  property tags_unambiguous;
    @(posedge clk) disable iff (!rst_n)
      TAG_BITS'(u_ends.queued - u_results.retired) < TAG_BITS'(2 ** (TAG_BITS - 1));
  endproperty

  property end_after_its_replays;
    @(posedge clk) disable iff (!rst_n)
      end_pop |-> u_results.retired == end_tag && !(exact_out_valid && exact_out_ready);
  endproperty

  assert property (tags_unambiguous);
  assert property (end_after_its_replays);

endmodule
