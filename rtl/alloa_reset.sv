// Core reset distribution: one registered copy for the hub and one per tile
//
// The hub's logic enters reset one cycle after rst_n falls, and leaves it one
// cycle after the tiles' copies have risen, so no hub port accepts a
// transfer before every tile is out of reset. Each tile copy is a register
// of its own, meant to be placed in the channel beside its tile.
module alloa_reset
  import alloa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  output logic             core_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             core_in_reset
);

  logic hub_q;
  logic tile_shadow_q;

  always_ff @(posedge clk) begin
    hub_q <= rst_n;
    tile_shadow_q <= hub_q;
    core_rst_n <= rst_n && hub_q && tile_shadow_q;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_rst_n[tile] <= hub_q;
    end
  end

  assign core_in_reset = !(rst_n && core_rst_n);

endmodule
