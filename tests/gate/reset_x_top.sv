// Four-state reset of the top: control outputs known once both resets are released
`timescale 1ns/10ps
module reset_x_top;

  import alloa_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 200;

  logic                      clk = 1'b0;
  logic                      axi_clk = 1'b0;
  logic                      rst_n;
  logic                      axi_rst_n;
  logic                      leaf_ready;
  logic                      ray_ready;
  logic                      hit_valid;
  logic [HIT_BITS-1:0]       hit_data;
  logic                      s_axi_awready;
  logic                      s_axi_wready;
  logic                      s_axi_bvalid;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arready;
  logic                      s_axi_rvalid;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic [5+4*TILES-1:0]      scan_out;
  int                        errors = 0;

  // axi_clk is clk divided by two, its rising edges on those of clk. Both
  // change in one step so that neither domain sees the other's new data.
  always begin
    #0.34;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #0.34;
    clk = 1'b0;
  end

  // Inputs idle: nothing offered, every response accepted
  alloa_rtt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .leaf_valid    (1'b0),
    .leaf_ready    (leaf_ready),
    .leaf_data     ('0),
    .leaf_last     (1'b0),
    .leaf_end      (1'b0),
    .leaf_null     (1'b0),
    .leaf_group    ('0),
    .ray_valid     (1'b0),
    .ray_ready     (ray_ready),
    .ray_data      ('0),
    .hit_valid     (hit_valid),
    .hit_ready     (1'b1),
    .hit_data      (hit_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  function automatic void known(int cycle, string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("cycle %0d after reset: %s is %b", cycle, name, value);
    end
  endfunction

  // Control outputs are the readies and valids of the leaf, ray, hit and
  // register ports. Hit data and the register responses count only under
  // their valid, and scan_out shows unreset flops while scan_en is low.
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    do
      @(negedge clk);
    while (!axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      known(cycle, "leaf_ready", leaf_ready);
      known(cycle, "ray_ready", ray_ready);
      known(cycle, "hit_valid", hit_valid);
      known(cycle, "s_axi_awready", s_axi_awready);
      known(cycle, "s_axi_wready", s_axi_wready);
      known(cycle, "s_axi_bvalid", s_axi_bvalid);
      known(cycle, "s_axi_arready", s_axi_arready);
      known(cycle, "s_axi_rvalid", s_axi_rvalid);
      if (hit_valid === 1'b1)
        known(cycle, "hit_data", hit_data);
      if (s_axi_bvalid === 1'b1)
        known(cycle, "s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1)
        known(cycle, "s_axi_rdata and s_axi_rresp", {s_axi_rdata, s_axi_rresp});
    end
    if (errors != 0)
      $fatal(1, "reset check failed: %0d unknown values in %0d cycles", errors, CHECK_CYCLES);
    $display("reset check passed: %0d cycles after %0d of reset", CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
