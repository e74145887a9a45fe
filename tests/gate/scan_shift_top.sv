// Scan shift of the top netlist and its tiles
`timescale 1ns/10ps
module scan_shift_top;

  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks at the shift rate, rising together
  always #2.5 clk = !clk;
  always #2.5 axi_clk = !axi_clk;

  alloa_rtt dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b0),
    .leaf_valid    (1'b0),
    .leaf_ready    (),
    .leaf_data     ('0),
    .leaf_last     (1'b0),
    .leaf_end      (1'b0),
    .leaf_null     (1'b0),
    .leaf_group    ('0),
    .ray_valid     (1'b0),
    .ray_ready     (),
    .ray_data      ('0),
    .hit_valid     (),
    .hit_ready     (1'b0),
    .hit_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
