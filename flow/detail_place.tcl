# Port buffers, repair at the slow corner, detailed placement

source flow/common.tcl
open_stage 5_scan_stitch

# Settings of the layout tool for repair, from the make rule
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup
if {$recover_power} { repair_timing -recover_power $recover_power }
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area > $build/reports/6_area.txt
report_worst_slack -max > $build/reports/6_slack.txt
report_tns >> $build/reports/6_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $build/reports/6_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_electrical.txt
report_cell_usage > $build/reports/6_cells.txt

# Worst paths by register word, for the RTL owners
proc word {pin} {
  regsub {/[^/]*$} [get_full_name $pin] {} name
  regsub {\$_.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}
set words {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack >= 0} break
  set key [list [word [get_property $path startpoint]] [word [get_property $path endpoint]]]
  if {![dict exists $words $key]} {
    set stages [expr {[llength [get_property $path points]] / 2}]
    dict set words $key [list $slack 0 $stages]
  }
  dict set words $key [lreplace [dict get $words $key] 1 1 [expr {[lindex [dict get $words $key] 1] + 1}]]
}
set summary [open $build/reports/6_worst_paths.txt w]
puts $summary [format "%9s %6s %6s  %s" slack_ps ends stages "from -> to"]
dict for {key value} $words {
  lassign $value slack ends stages
  puts $summary [format "%9.1f %6d %6d  %s -> %s" $slack $ends $stages {*}$key]
}
close $summary

save_stage 6_placed
write_verilog $build/6_placed.v
