# rtt_tile layout settings

set top rtt_tile
set netlist build/rtt_tile/synth/netlist.v
set sdc sdc/rtt_tile.sdc
set block_lefs {}
set block_libs {}

# Outline
# Fixed at the RTL freeze: the core was sized from the synthesized cell area,
# with the scan swap counted flop by flop and 7% more for the clock tree, hold
# buffers and repair after routing, to reach 68% once routed. A tall tile
# keeps the hub's wires to the far tiles short: at 2.6 to 1 the farthest tile
# pins are about 265 um from the hub and the strip stays 4.4 to 1.
set routed_utilization 0.68
set core_width 74.088
set core_height 192.780
set core_margin 1.08

# Pins on the hub side
set pin_layer M4
set pin_span 0.92

# Routing; wire estimates from the platform's mean over the layers
set min_layer M2
set min_clock_layer M4
set max_layer M5
set signal_wire_layers {}

# Power grid: M1 and M2 rails, M5 straps and pins, nothing above M5
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Taps within 25 um of every cell, under the kit's 30
set tap_distance 25

# Placement and repair
# SLVT on the tester's latest paths, about 6% of the cells. Power recovery
# as the top has it saved nothing on the workload (run R13 against R12), and
# it takes the slack that the ports' paths carry, so it stays off.
set layout_vts {R L SL}
set recover_power 0
set place_density 0.70
set repair_effort normal
set max_wire_length 0

# Scan: chains by clock port
set scan_chains {clk {0 1 2 3}}
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en

# Clock tree
# LVT buffers on M5 trunks. The bound on skew keeps the port registers within
# the 30 ps of the mean arrival that the port budgets allow.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
set hold_margin 5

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
set block_layouts {}
set block_names {}
