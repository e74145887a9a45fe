// Bench stand-in for the tile; scan_out returns scan_in inverted
module rtt_tile
  import alloa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bc_valid,
  input  logic [SEQ_BITS-1:0]    bc_seq,
  input  logic [EPOCH_BITS-1:0]  bc_epoch,
  input  logic                   bc_slot,
  input  logic [3:0]             bc_group,
  input  logic                   bc_null,
  input  logic                   bc_end,
  input  logic [TRI_BITS-1:0]    bc_tri,
  input  logic                   rl_valid,
  input  logic [TESTER_BITS-1:0] rl_tester,
  input  logic                   rl_slot,
  input  logic                   rl_live,
  input  logic [RAY_BITS-1:0]    rl_ray,
  output logic                   refuse_valid,
  output logic [SEQ_BITS-1:0]    refuse_seq,
  output logic [EPOCH_BITS-1:0]  refuse_epoch,
  output logic                   room,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic                   res_end,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [TESTER_BITS:0]   stat_tests,
  output logic                   stat_replay,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  assign scan_out = ~scan_in;

endmodule
