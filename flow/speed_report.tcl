# Setup paths of one stage of a level by class of logic, at the slow corner

source flow/common.tcl
set stage $::env(STAGE)
set number [lindex [split $stage _] 0]
if {$number >= 7} { set tree_built 1 }

# Stage database, with extracted wires once routed and estimated ones before
set database $build/$stage.odb
if {![file exists $database]} { error "$database is missing" }
read_db $database
if {$number >= 10} {
  if {![file exists $build/final.spef]} { error "$build/final.spef is missing" }
  read_spef $build/final.spef
}
read_constraints
if {$number < 10} { estimate_parasitics -placement }

# Classes, the first match winning: by the endpoint's name, then by the
# startpoint's, with ports and clock gates first
set classes {
  {tester arithmetic}       {*g_tester*.u_tester.*}
  {exact unit}              {u_exact.*}
  {broadcast into tiles}    {u_tile_*}
  {hit table}               {u_results.u_hit_table.*}
  {arbiter and commit}      {u_results.u_arbiter.* u_results.u_commit.* u_results.g_input*}
  {retire and hit output}   {u_results.u_retire.* u_results.u_hit_output.*}
  {AXI bridge}              {u_axi.* u_counters.*}
  {stream and verdict}      {u_stream.* u_queue.* u_results.* u_rays.* u_reset.*}
}
proc class_of {start end} {
  global classes
  set end_cell [get_cells -quiet -of_objects $end]
  if {[llength $end_cell] && [get_property $end_cell is_clock_gate]} { return "clock gates" }
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[llength [get_ports -quiet $start_name]] || [llength [get_ports -quiet $end_name]]} {
    if {[string match {bc_*} $start_name] || [string match {rl_*} $start_name]} { return "broadcast into tiles" }
    return "ports"
  }
  foreach name [list $end_name $start_name] {
    foreach {class patterns} $classes {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { return $class }
      }
    }
  }
  return "other"
}

# Late clock arrival at a register's clock pin, zero while clocks are ideal
proc clock_arrival {pin} {
  if {![info exists ::tree_built]} { return 0.0 }
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} { return 0.0 }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival ne ""} { return $arrival }
  }
  return 0.0
}

# Wire and pin load of a net
proc net_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return {0.0 0.0} }
  with_output_to_variable text { report_net -digits 3 $net }
  set loads {}
  foreach kind {Wire Pin} {
    if {![regexp "$kind capacitance: *(\\S+)" $text -> value]} { error "no $kind capacitance of [get_full_name $net]" }
    lappend loads [lindex [split $value -] end]
  }
  return $loads
}

# Cell and wire delay, depth, load and threshold flavours along one path.
# A path from a port counts from the port, without its external delay.
proc path_parts {end} {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set first [get_property [lindex $points 0] arrival]
  set from_port [llength [get_ports -quiet [get_full_name $start_pin]]]
  set launch [expr {$from_port ? $first : [clock_arrival $start_pin]}]
  set cell_delay [expr {$first - $launch}]
  set wire_delay 0.0
  set wire_load 0.0
  set pin_load 0.0
  set depth 0
  set flavours [dict create SL 0 L 0 R 0]
  set cells {}
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set is_port [llength [get_ports -quiet [get_full_name $pin]]]
    if {!$is_port && [get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $delay}]
      incr depth
      set master [get_property [get_cells -of_objects $pin] ref_name]
      regexp {_75t_(SL|L|R)$} $master -> flavour
      dict incr flavours $flavour
      lappend cells [format "%s %.1f" [regsub {_ASAP7_75t_} $master "_"] $delay]
      lassign [net_load $pin] wire pins
      set wire_load [expr {$wire_load + $wire}]
      set pin_load [expr {$pin_load + $pins}]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    set previous $point
  }
  set capture [get_property $end endpoint_clock_pin]
  set skew [expr {[llength $capture] && !$from_port ? [clock_arrival [lindex $capture 0]] - $launch : 0.0}]
  set wire_share [expr {$wire_load + $pin_load > 0 ? 100.0 * $wire_load / ($wire_load + $pin_load) : 0.0}]
  list $cell_delay $wire_delay $depth $flavours $skew $cells $wire_share
}

# Every end within 60 ps of failing, by class
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 60 -sort_by_slack]
if {![llength $ends]} { error "no path ends within 60 ps of failing" }
set failing [dict create]
set worst [dict create]
set near [dict create]
foreach end $ends {
  set class [class_of [get_property $end startpoint] [get_property $end endpoint]]
  set slack [get_property $end slack]
  dict incr near $class
  if {$slack < 0} { dict incr failing $class }
  if {![dict exists $worst $class] || $slack < [get_property [dict get $worst $class] slack]} {
    dict set worst $class $end
  }
}

# Report
set lines {}
lappend lines "Setup paths of $level at $stage, SS, by class (times in ps)"
lappend lines "Database $database, constraints $sdc, [expr {$number >= 10 ? "extracted wires" : "estimated wires"}]"
lappend lines [format "worst slack %.1f, total negative slack %.1f" [worst_slack -max] [total_negative_slack -max]]
lappend lines ""
lappend lines [format "%-22s %7s %7s %8s %6s %7s %7s %6s %6s %11s" class failing "<60ps" worst depth cell wire "wire%" skew "SL/L/R"]
set details {}
foreach class [lsort [dict keys $worst]] {
  set end [dict get $worst $class]
  lassign [path_parts $end] cell_delay wire_delay depth flavours skew cells wire_share
  lappend lines [format "%-22s %7d %7d %8.1f %6d %7.1f %7.1f %6.0f %6.1f %11s" $class \
    [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] [dict get $near $class] \
    [get_property $end slack] $depth $cell_delay $wire_delay $wire_share $skew \
    "[dict get $flavours SL]/[dict get $flavours L]/[dict get $flavours R]"]
  lappend details "" "$class: [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  lappend details "  [join $cells {, }]"
}
lappend lines "" "Cell delay counts the launching register's clock to output, and a path from a port starts at" \
  "the port. Wire is the wires' own delay, wire% the wires' share of the capacitance that the path's" \
  "cells drive, and skew the capture clock's arrival less the launch clock's." \
  "Worst path of each class, cells with their delays:"
set lines [concat $lines $details]

set channel [open $build/reports/speed_$stage.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 [expr {[dict size $worst] + 5}]] \n]
