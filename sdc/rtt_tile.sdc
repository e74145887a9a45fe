# rtt_tile, functional mode (times in ps, loads in fF)

# Core clock
# Release 1.3 runs at 625 ps. CLOCK_PERIOD (in ps) times the same layout at
# another speed grade, such as release 1.2's 680 ps.
set period 625
if {[info exists ::env(CLOCK_PERIOD)]} { set period $::env(CLOCK_PERIOD) }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# Scan shift is off in functional use. The layout flow sets scan_free so that
# one run repairs the shift paths for hold as well.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en free, its setup paths would be timed at the functional
  # period. They run at the 5 ns shift clock, where mode shift times them.
  set_false_path -setup -from [get_ports scan_en]
}

# A scan flop takes SI only while SE is high (next state SE ? SI : D, in the
# cell's Liberty function), so with scan_en low no setup path starts at a scan
# input. Scan outputs carry data only in shift. Hold stays timed on both.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# Timing views of the placed tile are written without the drivers, which would
# otherwise add the driving cell's delay to every arc at the top.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast and ray load from the hub
# The hub's registers reach the farthest tile in up to 470 ps, repeaters in
# the channels included, and the nearest no sooner than 30 ps after the mean
# arrival at the fast corner, so the tile needs no hold buffers of its own on
# these inputs.
set hub_inputs [get_ports {bc_* rl_*}]
set_input_delay {*}$outside -max 470 $hub_inputs
set_input_delay {*}$outside -min 30 $hub_inputs

# Results, refusals and counts to the hub
# The hub takes up to 480 ps from the pins of the farthest tile.
set hub_outputs [get_ports {refuse_* room res_valid res_end res_data* stat_*}]
set_output_delay {*}$outside -max 480 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Reset and scan from the hub
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 340 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 340 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
