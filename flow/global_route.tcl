# Global route, repair on its wires, and the overflow gate

set corners {SS FF}
source flow/common.tcl
set tree_built 1
open_stage 7_cts
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }

# Resources
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every port meets a buffer before routing
buffer_bare_ports BUFx4_ASAP7_75t_R
detailed_placement

# Route
# The router stops on overflow beyond the real tracks; the adjusted capacity
# may be passed where tracks are free. The congested database is kept for
# the congestion map.
proc route_or_stop {args} {
  global build
  if {[catch { global_route {*}$args -congestion_report_file $build/reports/8_congestion.rpt } message]} {
    write_db $build/8_grt_congested.odb
    error "global route overflow, map in $build/reports/8_congestion.rpt: $message"
  }
}
route_or_stop

# Repair on global-route wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
if {[info exists port_repair_margin]} { repair_port_paths $port_repair_margin $port_repair_options }
repair_timing -hold -hold_margin $hold_margin
if {[info exists port_buffer]} { buffer_bare_inputs $port_buffer }
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental

# Reports
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/8_slack.txt
report_tns >> $build/reports/8_slack.txt
report_worst_slack -min >> $build/reports/8_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/8_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/8_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_electrical.txt
report_cell_usage > $build/reports/8_cells.txt

save_stage 8_grt
