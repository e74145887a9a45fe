# Detailed route, and repair on extracted wires

set corners {SS FF}
source flow/common.tcl
set tree_built 1
open_stage 8_grt
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
set rules $platform/rcx_patterns.rules

# Route
detailed_route -output_drc $build/reports/9_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires
repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin -hold_margin $hold_margin \
  -route_args [list -output_drc $build/reports/9_drc.rpt]

# Delay lines on extracted wires
# Placement estimates read the routed clk tree slower than extraction does,
# so a delay line sized at the tree comes out long. We take out the buffers
# nearest the port that it has in excess and route their nets again.
if {![info exists clock_follow]} { set clock_follow {} }
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / max(1, [llength $pins])}
}
foreach {follower leader scope} $clock_follow {
  extract_parasitics -for_timing -ext_model_file $rules
  set own_pins [all_registers -clock $follower -clock_pins]
  set lead_pins {}
  foreach pin [all_registers -clock $leader -clock_pins] {
    if {[string match $scope [get_full_name $pin]]} { lappend lead_pins $pin }
  }
  set line {}
  set net [get_nets -of_objects [get_ports $follower]]
  while {1} {
    set next {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      if {[string match ${follower}_delay* [get_full_name $cell]]} { set next $cell }
    }
    if {$next eq ""} break
    lappend line $next
    set net [get_nets -of_objects [get_pins -of_objects $next -filter "direction == output"]]
  }
  if {![llength $line]} continue
  set line_delay [expr {[get_property [get_pins -of_objects [lindex $line end] -filter "direction == output"] arrival_max_rise] \
    - [get_property [get_ports $follower] arrival_max_rise]}]
  set stage_delay [expr {$line_delay / [llength $line]}]
  set excess [expr {int(floor(([mean_arrival $own_pins] - [mean_arrival $lead_pins]) / $stage_delay + 0.5))}]
  set excess [expr {min($excess, [llength $line])}]
  puts [format "%s: %d of %d delay stages (%.1f ps each) in excess against %s in %s" \
    $follower $excess [llength $line] $stage_delay $leader $scope]
  if {$excess > 0} {
    global_route -start_incremental
    remove_buffers [lrange $line 0 [expr {$excess - 1}]]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/9_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin -hold_margin $hold_margin \
      -route_args [list -output_drc $build/reports/9_drc.rpt]
  }
}

# Checks
set faults [check_wiring]
if {$faults} { error "$faults wiring faults after routing" }

save_stage 9_route
