// Four-state reset of the tile: control outputs known once the reset is released
`timescale 1ns/10ps
module reset_x_tile;

  import alloa_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic                    refuse_valid;
  logic [SEQ_BITS-1:0]     refuse_seq;
  logic [EPOCH_BITS-1:0]   refuse_epoch;
  logic                    room;
  logic                    res_valid;
  logic                    res_end;
  logic [RESULT_BITS-1:0]  res_data;
  logic [TESTER_BITS:0]    stat_tests;
  logic                    stat_replay;
  logic [3:0]              scan_out;
  int                      errors = 0;

  always #0.34 clk = !clk;

  // Inputs idle: nothing offered, results accepted
  rtt_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .refuse_valid (refuse_valid),
    .refuse_seq   (refuse_seq),
    .refuse_epoch (refuse_epoch),
    .room         (room),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_end      (res_end),
    .res_data     (res_data),
    .stat_tests   (stat_tests),
    .stat_replay  (stat_replay),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  function automatic void known(int cycle, string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("cycle %0d after reset: %s is %b", cycle, name, value);
    end
  endfunction

  // Control outputs are refuse_valid, room, res_valid, res_end, stat_tests and
  // stat_replay. The refused tag and the result data count only under their
  // valid, and scan_out shows unreset flops while scan_en is low.
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      known(cycle, "refuse_valid", refuse_valid);
      known(cycle, "room", room);
      known(cycle, "res_valid", res_valid);
      known(cycle, "res_end", res_end);
      known(cycle, "stat_tests", stat_tests);
      known(cycle, "stat_replay", stat_replay);
      if (refuse_valid === 1'b1)
        known(cycle, "refuse_seq and refuse_epoch", {refuse_seq, refuse_epoch});
      if (res_valid === 1'b1)
        known(cycle, "res_data", res_data);
    end
    if (errors != 0)
      $fatal(1, "reset check failed: %0d unknown values in %0d cycles", errors, CHECK_CYCLES);
    $display("reset check passed: %0d cycles after %0d of reset", CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
