// Scan shift of the tile netlist
`timescale 1ns/10ps
module scan_shift_tile;

  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift rate
  always #2.5 clk = !clk;

  rtt_tile dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .bc_valid     (1'b0),
    .bc_seq       ('0),
    .bc_epoch     ('0),
    .bc_slot      (1'b0),
    .bc_group     ('0),
    .bc_null      (1'b0),
    .bc_end       (1'b0),
    .bc_tri       ('0),
    .rl_valid     (1'b0),
    .rl_tester    ('0),
    .rl_slot      (1'b0),
    .rl_live      (1'b0),
    .rl_ray       ('0),
    .refuse_valid (),
    .refuse_seq   (),
    .refuse_epoch (),
    .room         (),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_end      (),
    .res_data     (),
    .stat_tests   (),
    .stat_replay  (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS),
    .LENGTH (CHAIN_LENGTH)
  ) u_check (
    .clk        (clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .first_flop (first_flop),
    .last_flop  (last_flop)
  );

endmodule
