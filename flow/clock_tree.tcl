# Clock trees, port budgets against them, and repair at the slow and fast corner

set corners {SS FF}
source flow/common.tcl
open_stage 6_placed
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }

# Clock wires
# The platform's estimate for clock nets is the mean over all layers, near
# three times the resistance of M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

# Trees
# The skew bound is what the port registers may stand off the mean arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Clocks that follow another
# A follower's registers exchange data with the leader's registers in scope,
# on edges that are aligned at the ports. We lengthen the follower's root by
# buffers next to its port until its mean arrival reaches the leader's there.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / max(1, [llength $pins])}
}
if {![info exists clock_follow]} { set clock_follow {} }
foreach {follower leader scope} $clock_follow {
  set own_pins [all_registers -clock $follower -clock_pins]
  set lead_pins {}
  foreach pin [all_registers -clock $leader -clock_pins] {
    if {[string match $scope [get_full_name $pin]]} { lappend lead_pins $pin }
  }
  if {![llength $own_pins] || ![llength $lead_pins]} { error "no registers to balance $follower against $leader in $scope" }
  set port [get_ports $follower]
  set box [[[ord::get_db_block] findBTerm $follower] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  estimate_parasitics -placement
  set target [mean_arrival $lead_pins]
  set stages 0
  while {[mean_arrival $own_pins] + $clock_delay_step / 2 < $target} {
    if {[incr stages] > 40} { error "$follower does not reach $leader after 40 delay stages" }
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects $port] -location $location \
      -buffer_name ${follower}_delay -net_name ${follower}_delay
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay stages, mean arrival %.1f ps against %.1f ps of %s in %s" \
    $follower $stages [mean_arrival $own_pins] $target $leader $scope]
}
detailed_placement

# Port budgets follow the tree
set tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/7_skew_before_repair.txt

# Late leaves (useful skew)
# Registers that take an input port's path with less than late_input_margin
# of slack are clocked a little later: the leaf buffer that clocks them goes
# from LVT to RVT, which shares its footprint and pins. The repairs below
# then see the paths that those registers launch.
if {[info exists late_input_margin]} {
  set ends [find_timing_paths -path_delay max -from [all_inputs] -slack_max $late_input_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set leaves [dict create]
  foreach end $ends {
    set cell [get_cells -of_objects [get_property $end endpoint]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set later 0
  foreach name [dict keys $leaves] {
    set inst [[ord::get_db_block] findInst $name]
    if {![regexp {^(BUF.*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    incr later
  }
  puts [format "late leaves: %d ends from inputs under %.0f ps on %d leaves, %d leaves to RVT" \
    [llength $ends] $late_input_margin [dict size $leaves] $later]
}

# Repair
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
if {[info exists port_repair_margin]} { repair_port_paths $port_repair_margin $port_repair_options }
repair_timing -hold -hold_margin $hold_margin
if {[info exists port_buffer]} { buffer_bare_inputs $port_buffer }
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew > $build/reports/7_skew.txt
report_worst_slack -max > $build/reports/7_slack.txt
report_tns >> $build/reports/7_slack.txt
report_worst_slack -min >> $build/reports/7_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/7_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/7_hold_paths.txt
report_cell_usage > $build/reports/7_cells.txt

save_stage 7_cts
