# rtt_tile, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 680 [get_ports clk]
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
# The hub's registers reach the farthest tile over about 300 um of M6 with
# repeaters in the channels; the tile keeps 260 ps for its input registers.
set hub_inputs [get_ports {bc_* rl_*}]
set_input_delay {*}$outside -max 400 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs

# Results, refusals and counts to the hub
# The tile keeps 210 ps from its output registers to the pins.
set hub_outputs [get_ports {refuse_* room res_valid res_end res_data* stat_*}]
set_output_delay {*}$outside -max 450 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs
set_input_delay {*}$outside -max 340 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Reset and scan from the hub
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 340 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 340 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
