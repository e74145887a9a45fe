# alloa_rtt layout settings

set top alloa_rtt
set sdc sdc/alloa_rtt.sdc
set block_lefs {build/rtt_tile/views/rtt_tile.lef}
set block_libs {build/rtt_tile/views/rtt_tile_@CORNER@.lib}

# Strip: AXI column, tiles 0 to 3, hub, tiles 4 to 7 mirrored
set core_margin 1.08
# The south margin and every macro's y are multiples of 2.16 um, the least
# common multiple of the row height and the M4 pitch, so that the M4 pins of
# the tiles and memories stand on the top's tracks.
set core_margin_south 2.16
set macro_pitch_y 2.16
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
# The top's M5 straps are 0.216 um wide, nearly twice the tile's, since M5
# at 0.46 ohm a square set most of the hub's and the SRAMs' drop.
set strap_layer M5
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set mesh_width 1.6
set mesh_spacing 1.0
# M9 at 10.8 um has a strap of each net over every memory, so that no M8
# strap carries a memory's current more than 5.4 um. At 21.6 um the M8 run
# from the hit table to M9 set 10 of the 16.7 mV of its drop.
set mesh_pitch 10.8
# M8 runs twice as dense as M9, so each M8 strap carries half the current of
# one at 10.8 um, and the via stacks down to the M5 straps come twice as
# often. Their M6 pads are as tall as M8 is wide, and M6 may be at most
# 0.64 um wide, so M8 stays at 0.544 um.
set mesh_m8_width 0.544
set mesh_m8_pitch 5.4
set memory_strap_pitch 1.35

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
# Repair after the tree took the buffer off ray_valid once (S30); such a
# port gets one back
set port_buffer BUFx2_ASAP7_75t_R

# Scan: chains by clock port
set scan_chains {clk {0 1 2 3} axi_clk {4}}
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en

# Clock tree
# As in the tile. The tiles' clock pins count with the insertion delay of
# their views, so the tree reaches them that much earlier.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
set hold_margin 5
# Setup margin of the repairs after the tree. Timed flat, with the tiles'
# netlists, the mean clock arrival that the port budgets count from takes in
# the tiles' registers and moves about 10 ps later, which the input paths
# from hit_ready must stand.
set setup_margin 12
# Port paths get a repair of their own to 35 ps: flat timing read hit_ready to the hit output's head
# 4 to 10 ps worse than this flow (-3.1 ps, eight levels of cells, E8b) and
# hit_data up to 23 ps worse (flow/common.tcl, repair_port_paths)
set port_repair_margin 35
set port_repair_options {}
# Registers that take an input port's path with under 12 ps of slack after
# the tree are clocked by RVT leaf buffers (flow/clock_tree.tcl): hit_ready
# reaches the hit output's head with every cell SLVT, while its paths out
# to hit_data can be repaired
set late_input_margin 12

# Threshold recovery at the end, to the same margin
set vt_recovery_margin 12
set vt_recovery_batch 250
# Output paths keep SLVT up to 35 ps of slack in this stage's timing, which
# read hit_data[3] 16 ps better than a session of the slow corner alone and
# 19 ps better than flat timing (R30)
set output_margin 35

# Routing
set route_adjustment 0.25
set route_layer_adjustments {}

# Fill and layout
# Each flavour's implant needs fill of its own flavour beside it.
set fill_cells {}
foreach vt $kit_layout_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set block_layouts {build/rtt_tile/final.gds}
set block_names {rtt_tile}

# axi_clk follows clk at the bridge, in steps of one buffer
set clock_follow {axi_clk clk u_axi.*}
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 20
