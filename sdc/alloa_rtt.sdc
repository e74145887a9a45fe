# alloa_rtt, functional mode (times in ps, loads in fF)

# Core clock
# Release 1.3 runs at 625 ps. CLOCK_PERIOD (in ps) times the same layout at
# another speed grade, such as release 1.2's 680 ps.
set period 625
if {[info exists ::env(CLOCK_PERIOD)]} { set period $::env(CLOCK_PERIOD) }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# axi_clk is clk divided by two outside the block, and each of its rising edges
# falls on a rising edge of clk. Both clocks start at 0, so crossings between
# them are timed as the ordinary synchronous paths that they are.
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports axi_clk]
set_clock_uncertainty -setup 20 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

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

# The SRAM and register file views are typical only, so their delays get 10%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# North: leaf and ray streams, core reset
set north_inputs [get_ports {leaf_valid leaf_data* leaf_last leaf_end leaf_null leaf_group* ray_valid ray_data* rst_n}]
set_input_delay {*}$core -max 270 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 270 [get_ports {leaf_ready ray_ready}]
set_output_delay {*}$core -min 0 [get_ports {leaf_ready ray_ready}]

# South: hit results
set_input_delay {*}$core -max 310 [get_ports hit_ready]
set_input_delay {*}$core -min 0 [get_ports hit_ready]
set_output_delay {*}$core -max 310 [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core -min 0 [get_ports {hit_valid hit_data*}]

# South: scan, chain 4 on axi_clk and the others on clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
  if {$chain == 4} continue
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 310 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 310 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 310 [get_ports {scan_in[4]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$axi -max 310 [get_ports {scan_out[4]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[4]}]

# West: AXI4-Lite slave and its reset
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 680 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 680 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
