// Alloa-RTT top: hub, eight tester tiles, register slave and resets
module alloa_rtt
  import alloa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_clk,
  input  logic                      axi_rst_n,

  input  logic                      leaf_valid,
  output logic                      leaf_ready,
  input  logic [TRI_BITS-1:0]       leaf_data,
  input  logic                      leaf_last,
  input  logic                      leaf_end,
  input  logic                      leaf_null,
  input  logic [3:0]                leaf_group,

  input  logic                      ray_valid,
  output logic                      ray_ready,
  input  logic [RAY_PORT_BITS-1:0]  ray_data,

  output logic                      hit_valid,
  input  logic                      hit_ready,
  output logic [HIT_BITS-1:0]       hit_data,

  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  input  logic                      scan_en,
  input  logic [5+4*TILES-1:0]      scan_in,
  output logic [5+4*TILES-1:0]      scan_out
);

  logic                                stream_rst_n;
  logic                                results_rst_n;
  logic                                counters_rst_n;
  logic [TILES-1:0]                    tile_rst_n;
  logic                                core_in_reset;

  logic                                bc_west_valid;
  logic [SEQ_BITS-1:0]                 bc_west_seq;
  logic [EPOCH_BITS-1:0]               bc_west_epoch;
  logic                                bc_west_slot;
  logic [3:0]                          bc_west_group;
  logic                                bc_west_null;
  logic                                bc_west_end;
  logic [TRI_BITS-1:0]                 bc_west_tri;
  logic                                bc_east_valid;
  logic [SEQ_BITS-1:0]                 bc_east_seq;
  logic [EPOCH_BITS-1:0]               bc_east_epoch;
  logic                                bc_east_slot;
  logic [3:0]                          bc_east_group;
  logic                                bc_east_null;
  logic                                bc_east_end;
  logic [TRI_BITS-1:0]                 bc_east_tri;

  logic [TILES-1:0]                    rl_valid;
  logic [TESTER_BITS-1:0]              rl_west_tester;
  logic                                rl_west_slot;
  logic                                rl_west_live;
  logic [RAY_BITS-1:0]                 rl_west_ray;
  logic [TESTER_BITS-1:0]              rl_east_tester;
  logic                                rl_east_slot;
  logic                                rl_east_live;
  logic [RAY_BITS-1:0]                 rl_east_ray;

  logic [TILES-1:0]                    refuse_valid;
  logic [TILES-1:0][SEQ_BITS-1:0]      refuse_seq;
  logic [TILES-1:0][EPOCH_BITS-1:0]    refuse_epoch;
  logic [TILES-1:0]                    room;

  logic [TILES-1:0]                    res_valid;
  logic [TILES-1:0]                    res_ready;
  logic [TILES-1:0]                    res_end;
  logic [TILES-1:0][RESULT_BITS-1:0]   res_data;
  logic [TILES-1:0][TESTER_BITS:0]     stat_tests;
  logic [TILES-1:0]                    stat_replay;

  logic                                ray_write_valid;
  logic [RAY_ID_BITS-1:0]              ray_write_id;
  logic [(1 << RAY_ID_BITS)-1:0]       lane_live;
  logic                                group_free_valid;
  logic [3:0]                          group_free_id;

  logic                                pause;
  logic                                clear;
  logic                                stat_broadcast;
  logic                                stat_rewind;
  logic                                status_leaf_empty;
  logic                                status_groups_idle;
  logic                                status_paused;

  logic [7:0]                          read_select;
  logic [31:0]                         read_word;

  // Top chains are stitched after synthesis
  assign scan_out[4:0] = '0;

  alloa_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .stream_rst_n   (stream_rst_n),
    .results_rst_n  (results_rst_n),
    .counters_rst_n (counters_rst_n),
    .tile_rst_n     (tile_rst_n),
    .core_in_reset  (core_in_reset)
  );

  alloa_stream u_stream (
    .clk                (clk),
    .rst_n              (stream_rst_n),
    .port_enable        (rst_n),
    .scan_en            (scan_en),
    .leaf_valid         (leaf_valid),
    .leaf_ready         (leaf_ready),
    .leaf_data          (leaf_data),
    .leaf_last          (leaf_last),
    .leaf_end           (leaf_end),
    .leaf_null          (leaf_null),
    .leaf_group         (leaf_group),
    .ray_valid          (ray_valid),
    .ray_ready          (ray_ready),
    .ray_data           (ray_data),
    .bc_west_valid      (bc_west_valid),
    .bc_west_seq        (bc_west_seq),
    .bc_west_epoch      (bc_west_epoch),
    .bc_west_slot       (bc_west_slot),
    .bc_west_group      (bc_west_group),
    .bc_west_null       (bc_west_null),
    .bc_west_end        (bc_west_end),
    .bc_west_tri        (bc_west_tri),
    .bc_east_valid      (bc_east_valid),
    .bc_east_seq        (bc_east_seq),
    .bc_east_epoch      (bc_east_epoch),
    .bc_east_slot       (bc_east_slot),
    .bc_east_group      (bc_east_group),
    .bc_east_null       (bc_east_null),
    .bc_east_end        (bc_east_end),
    .bc_east_tri        (bc_east_tri),
    .rl_valid           (rl_valid),
    .rl_west_tester     (rl_west_tester),
    .rl_west_slot       (rl_west_slot),
    .rl_west_live       (rl_west_live),
    .rl_west_ray        (rl_west_ray),
    .rl_east_tester     (rl_east_tester),
    .rl_east_slot       (rl_east_slot),
    .rl_east_live       (rl_east_live),
    .rl_east_ray        (rl_east_ray),
    .refuse_valid       (refuse_valid),
    .refuse_seq         (refuse_seq),
    .refuse_epoch       (refuse_epoch),
    .room               (room),
    .pause              (pause),
    .ray_write_valid    (ray_write_valid),
    .ray_write_id       (ray_write_id),
    .lane_live          (lane_live),
    .group_free_valid   (group_free_valid),
    .group_free_id      (group_free_id),
    .stat_broadcast     (stat_broadcast),
    .stat_rewind        (stat_rewind),
    .status_leaf_empty  (status_leaf_empty),
    .status_groups_idle (status_groups_idle),
    .status_paused      (status_paused)
  );

  // Tiles, west to east
  rtt_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .bc_valid     (bc_west_valid),
    .bc_seq       (bc_west_seq),
    .bc_epoch     (bc_west_epoch),
    .bc_slot      (bc_west_slot),
    .bc_group     (bc_west_group),
    .bc_null      (bc_west_null),
    .bc_end       (bc_west_end),
    .bc_tri       (bc_west_tri),
    .rl_valid     (rl_valid[0]),
    .rl_tester    (rl_west_tester),
    .rl_slot      (rl_west_slot),
    .rl_live      (rl_west_live),
    .rl_ray       (rl_west_ray),
    .refuse_valid (refuse_valid[0]),
    .refuse_seq   (refuse_seq[0]),
    .refuse_epoch (refuse_epoch[0]),
    .room         (room[0]),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready[0]),
    .res_end      (res_end[0]),
    .res_data     (res_data[0]),
    .stat_tests   (stat_tests[0]),
    .stat_replay  (stat_replay[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:5]),
    .scan_out     (scan_out[8:5])
  );

  rtt_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .bc_valid     (bc_west_valid),
    .bc_seq       (bc_west_seq),
    .bc_epoch     (bc_west_epoch),
    .bc_slot      (bc_west_slot),
    .bc_group     (bc_west_group),
    .bc_null      (bc_west_null),
    .bc_end       (bc_west_end),
    .bc_tri       (bc_west_tri),
    .rl_valid     (rl_valid[1]),
    .rl_tester    (rl_west_tester),
    .rl_slot      (rl_west_slot),
    .rl_live      (rl_west_live),
    .rl_ray       (rl_west_ray),
    .refuse_valid (refuse_valid[1]),
    .refuse_seq   (refuse_seq[1]),
    .refuse_epoch (refuse_epoch[1]),
    .room         (room[1]),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready[1]),
    .res_end      (res_end[1]),
    .res_data     (res_data[1]),
    .stat_tests   (stat_tests[1]),
    .stat_replay  (stat_replay[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[12:9]),
    .scan_out     (scan_out[12:9])
  );

  rtt_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .bc_valid     (bc_west_valid),
    .bc_seq       (bc_west_seq),
    .bc_epoch     (bc_west_epoch),
    .bc_slot      (bc_west_slot),
    .bc_group     (bc_west_group),
    .bc_null      (bc_west_null),
    .bc_end       (bc_west_end),
    .bc_tri       (bc_west_tri),
    .rl_valid     (rl_valid[2]),
    .rl_tester    (rl_west_tester),
    .rl_slot      (rl_west_slot),
    .rl_live      (rl_west_live),
    .rl_ray       (rl_west_ray),
    .refuse_valid (refuse_valid[2]),
    .refuse_seq   (refuse_seq[2]),
    .refuse_epoch (refuse_epoch[2]),
    .room         (room[2]),
    .res_valid    (res_valid[2]),
    .res_ready    (res_ready[2]),
    .res_end      (res_end[2]),
    .res_data     (res_data[2]),
    .stat_tests   (stat_tests[2]),
    .stat_replay  (stat_replay[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[16:13]),
    .scan_out     (scan_out[16:13])
  );

  rtt_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .bc_valid     (bc_west_valid),
    .bc_seq       (bc_west_seq),
    .bc_epoch     (bc_west_epoch),
    .bc_slot      (bc_west_slot),
    .bc_group     (bc_west_group),
    .bc_null      (bc_west_null),
    .bc_end       (bc_west_end),
    .bc_tri       (bc_west_tri),
    .rl_valid     (rl_valid[3]),
    .rl_tester    (rl_west_tester),
    .rl_slot      (rl_west_slot),
    .rl_live      (rl_west_live),
    .rl_ray       (rl_west_ray),
    .refuse_valid (refuse_valid[3]),
    .refuse_seq   (refuse_seq[3]),
    .refuse_epoch (refuse_epoch[3]),
    .room         (room[3]),
    .res_valid    (res_valid[3]),
    .res_ready    (res_ready[3]),
    .res_end      (res_end[3]),
    .res_data     (res_data[3]),
    .stat_tests   (stat_tests[3]),
    .stat_replay  (stat_replay[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:17]),
    .scan_out     (scan_out[20:17])
  );

  rtt_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .bc_valid     (bc_east_valid),
    .bc_seq       (bc_east_seq),
    .bc_epoch     (bc_east_epoch),
    .bc_slot      (bc_east_slot),
    .bc_group     (bc_east_group),
    .bc_null      (bc_east_null),
    .bc_end       (bc_east_end),
    .bc_tri       (bc_east_tri),
    .rl_valid     (rl_valid[4]),
    .rl_tester    (rl_east_tester),
    .rl_slot      (rl_east_slot),
    .rl_live      (rl_east_live),
    .rl_ray       (rl_east_ray),
    .refuse_valid (refuse_valid[4]),
    .refuse_seq   (refuse_seq[4]),
    .refuse_epoch (refuse_epoch[4]),
    .room         (room[4]),
    .res_valid    (res_valid[4]),
    .res_ready    (res_ready[4]),
    .res_end      (res_end[4]),
    .res_data     (res_data[4]),
    .stat_tests   (stat_tests[4]),
    .stat_replay  (stat_replay[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[24:21]),
    .scan_out     (scan_out[24:21])
  );

  rtt_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .bc_valid     (bc_east_valid),
    .bc_seq       (bc_east_seq),
    .bc_epoch     (bc_east_epoch),
    .bc_slot      (bc_east_slot),
    .bc_group     (bc_east_group),
    .bc_null      (bc_east_null),
    .bc_end       (bc_east_end),
    .bc_tri       (bc_east_tri),
    .rl_valid     (rl_valid[5]),
    .rl_tester    (rl_east_tester),
    .rl_slot      (rl_east_slot),
    .rl_live      (rl_east_live),
    .rl_ray       (rl_east_ray),
    .refuse_valid (refuse_valid[5]),
    .refuse_seq   (refuse_seq[5]),
    .refuse_epoch (refuse_epoch[5]),
    .room         (room[5]),
    .res_valid    (res_valid[5]),
    .res_ready    (res_ready[5]),
    .res_end      (res_end[5]),
    .res_data     (res_data[5]),
    .stat_tests   (stat_tests[5]),
    .stat_replay  (stat_replay[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[28:25]),
    .scan_out     (scan_out[28:25])
  );

  rtt_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .bc_valid     (bc_east_valid),
    .bc_seq       (bc_east_seq),
    .bc_epoch     (bc_east_epoch),
    .bc_slot      (bc_east_slot),
    .bc_group     (bc_east_group),
    .bc_null      (bc_east_null),
    .bc_end       (bc_east_end),
    .bc_tri       (bc_east_tri),
    .rl_valid     (rl_valid[6]),
    .rl_tester    (rl_east_tester),
    .rl_slot      (rl_east_slot),
    .rl_live      (rl_east_live),
    .rl_ray       (rl_east_ray),
    .refuse_valid (refuse_valid[6]),
    .refuse_seq   (refuse_seq[6]),
    .refuse_epoch (refuse_epoch[6]),
    .room         (room[6]),
    .res_valid    (res_valid[6]),
    .res_ready    (res_ready[6]),
    .res_end      (res_end[6]),
    .res_data     (res_data[6]),
    .stat_tests   (stat_tests[6]),
    .stat_replay  (stat_replay[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[32:29]),
    .scan_out     (scan_out[32:29])
  );

  rtt_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .bc_valid     (bc_east_valid),
    .bc_seq       (bc_east_seq),
    .bc_epoch     (bc_east_epoch),
    .bc_slot      (bc_east_slot),
    .bc_group     (bc_east_group),
    .bc_null      (bc_east_null),
    .bc_end       (bc_east_end),
    .bc_tri       (bc_east_tri),
    .rl_valid     (rl_valid[7]),
    .rl_tester    (rl_east_tester),
    .rl_slot      (rl_east_slot),
    .rl_live      (rl_east_live),
    .rl_ray       (rl_east_ray),
    .refuse_valid (refuse_valid[7]),
    .refuse_seq   (refuse_seq[7]),
    .refuse_epoch (refuse_epoch[7]),
    .room         (room[7]),
    .res_valid    (res_valid[7]),
    .res_ready    (res_ready[7]),
    .res_end      (res_end[7]),
    .res_data     (res_data[7]),
    .stat_tests   (stat_tests[7]),
    .stat_replay  (stat_replay[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[36:33]),
    .scan_out     (scan_out[36:33])
  );

  // The hit port closes in the first cycle of a core reset, before the hub's reset arrives
  alloa_results u_results (
    .clk              (clk),
    .rst_n            (results_rst_n),
    .hit_enable       (rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_end          (res_end),
    .res_data         (res_data),
    .ray_write_valid  (ray_write_valid),
    .ray_write_id     (ray_write_id),
    .lane_live        (lane_live),
    .group_free_valid (group_free_valid),
    .group_free_id    (group_free_id),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_data         (hit_data)
  );

  alloa_counters u_counters (
    .clk                (clk),
    .rst_n              (counters_rst_n),
    .scan_en            (scan_en),
    .clear              (clear),
    .stat_broadcast     (stat_broadcast),
    .stat_rewind        (stat_rewind),
    .stat_tests         (stat_tests),
    .stat_replay        (stat_replay),
    .stat_result        (hit_valid && hit_ready),
    .stat_hit           (hit_valid && hit_ready && hit_data[56]),
    .read_select        (read_select),
    .core_in_reset      (core_in_reset),
    .status_leaf_empty  (status_leaf_empty),
    .status_groups_idle (status_groups_idle),
    .status_paused      (status_paused),
    .read_word          (read_word)
  );

  alloa_axi u_axi (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .clk                (clk),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .pause              (pause),
    .clear              (clear),
    .read_select        (read_select),
    .read_word          (read_word)
  );

endmodule
