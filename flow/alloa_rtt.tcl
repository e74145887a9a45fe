# alloa_rtt layout settings

set top alloa_rtt
set netlist build/alloa_rtt/synth/netlist.v
set sdc sdc/alloa_rtt.sdc
set block_lefs {build/rtt_tile/views/rtt_tile.lef}
set block_libs {build/rtt_tile/views/rtt_tile_@CORNER@.lib}

# Strip: AXI column, tiles 0 to 3, hub, tiles 4 to 7 mirrored
set core_margin 1.08
set axi_column 16.2
set tile_channel 10.8
set hub_edge 4.32
set memory_channel 12.96
set memory_back_gap 2.16
set memory_halo 1.08
set readout_box_width 21.6
set readout_box_height 43.2

# Pins: north and south on M5, west on M4
set pin_layer_north_south M5
set pin_layer_west M4

# Routing
# The tiles block M1 to M5, so the long wires between hub and tiles run on M6
# across and M5 or M7 in the channels; estimates take M5 and M6 for all wires.
set min_layer M2
set min_clock_layer M4
set max_layer M7
set signal_wire_layers {M5 M6}

# Power grid: rails, M5 straps outside the tiles, M8 and M9 mesh
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 21.6

# Taps within 25 um of every cell, under the kit's 30
set tap_distance 25

# Placement and repair
# The long wires to the tiles need the wider search of high effort, and a
# repeater in every channel that they cross. Repair spends SLVT on the reset
# tree, up to 30% of the cells, so the spare slack is given back afterwards.
set layout_vts {R L SL}
set recover_power 100
set place_density 0.60
set repair_effort high
set max_wire_length 80

# Scan: chains by clock port
set scan_chains {clk {0 1 2 3} axi_clk {4}}
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
