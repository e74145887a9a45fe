// Core reset distribution: a registered copy for each hub unit and each tile
//
// The hub's units enter reset one cycle after rst_n falls, and leave it one
// cycle after the tiles' copies have risen, so no hub port accepts a transfer
// before every tile is out of reset. Every copy is a register of its own, so
// that placement can put it beside its loads: the hub copies in their units,
// the tile copies in the channel beside each tile.
module alloa_reset
  import alloa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  output logic             stream_rst_n,
  output logic             results_rst_n,
  output logic             counters_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             core_in_reset
);

  logic hub_q;
  logic tile_shadow_q;
  logic hub_release;

  assign hub_release = rst_n && hub_q && tile_shadow_q;

  always_ff @(posedge clk) begin
    hub_q <= rst_n;
    tile_shadow_q <= hub_q;
  end

  // Hub copies
  always_ff @(posedge clk) begin
    stream_rst_n <= hub_release;
    results_rst_n <= hub_release;
    counters_rst_n <= hub_release;
  end

  // Tile copies
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_rst_n[tile] <= hub_q;
    end
  end

  // Reset status for register reads, one cycle behind rst_n. The readout
  // samples it one cycle after the read address, so a read still sees the
  // reset from the cycle in which rst_n first falls.
  always_ff @(posedge clk) begin
    core_in_reset <= !(rst_n && counters_rst_n);
  end

endmodule
