# Timing of the top with each tile copy as its own routed netlist and parasitics, one corner a session

source flow/kit.tcl
source flow/alloa_rtt.tcl
set_thread_count $::env(FLOW_THREADS)
set tile [lindex $block_names 0]
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }

# Setup at the slow corner, hold at the fast one
set corner $::env(CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

set inputs [list build/$tile/final.v build/$top/final.v build/$tile/final.spef build/$top/final.spef $sdc]
foreach file $inputs {
  if {![file exists $file]} { error "$file is missing" }
}

# Views at one corner
# We read no LEF, so that the design is linked from Liberty alone and the tiles
# stay instances of the hierarchy, as read_spef -path needs. The memories then
# count among the registers of the port budgets, as in the layout sessions.
foreach lib [kit_libs $corner $kit_layout_vts] { read_liberty $lib }
foreach lib [kit_macro_libs] { read_liberty $lib }

# Netlists
read_verilog build/$tile/final.v
read_verilog build/$top/final.v
link_design $top
set copies [get_cells -quiet -filter "ref_name == $tile" *]
if {![llength $copies]} { error "$top holds no $tile" }
set copy_names [lmap copy $copies { get_full_name $copy }]

# Parasitics
read_spef build/$top/final.spef
foreach name $copy_names { read_spef -path $name build/$tile/final.spef }

# Drivers that have loads but lack parasitics, in full or in part
proc bare_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated} $text]} { error "no parasitic annotation count" }
  set bare {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend bare $name }
  }
  return $bare
}
set bare [bare_drivers]

# Functional constraints with the tree built
# scan_en is held low by the SDC's case analysis, as sign-off times this mode.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, over the whole hierarchy and over the
# top's own registers, with the pin that the port budgets count from
proc mean_arrivals {clock copies} {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set all {}
  set own {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {1 in [lmap out $outputs { get_property $out is_clock }]} continue
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $rise}]
    lappend all $latency
    if {[lindex [split [get_full_name $pin] /] 0] ni $copies} { lappend own $latency }
  }
  set reference [lindex [at_mean_arrival $name] end]
  set reference_latency [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2 - $rise}]
  set own_mean [expr {[tcl::mathop::+ {*}$own] / max(1, [llength $own])}]
  format "%-8s %9d %8.1f %9d %8.1f %9.1f %+7.1f  %s" $name \
    [llength $all] [expr {[tcl::mathop::+ {*}$all] / max(1, [llength $all])}] [llength $own] $own_mean \
    $reference_latency [expr {$reference_latency - $own_mean}] [get_full_name $reference]
}

# Slack, its sum and the failing ends
if {![llength [find_timing_paths -path_delay $side]]} { error "no path is timed" }
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set failing {}
foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
  if {[get_property $end slack] < 0} { dict set failing [get_full_name [get_property $end endpoint]] 1 }
}

# Worst slack by kind of path
proc worst_of {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return "none" }
  format %.1f [get_property [lindex $ends 0] slack]
}
set from_inputs [worst_of $side -from [all_inputs]]
set to_outputs [worst_of $side -to [all_outputs]]
set between_registers [worst_of $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]

# Report
set lines {}
lappend lines "Flat $check timing of $top at $corner, each $tile copy as its routed netlist with its own parasitics (times in ps)"
lappend lines "Netlists build/$top/final.v and build/$tile/final.v, parasitics build/$top/final.spef and\
build/$tile/final.spef under [join $copy_names {, }], constraints $sdc"
lappend lines ""
lappend lines [format "%-36s %12d" "loaded drivers without parasitics" [llength $bare]]
lappend lines [format "%-36s %12.1f" "worst $check slack" $worst]
lappend lines [format "%-36s %12.1f" "total negative $check slack" $total]
lappend lines [format "%-36s %12d" "failing endpoints" [dict size $failing]]
set in_tiles 0
foreach name [dict keys $failing] {
  if {[lindex [split $name /] 0] in $copy_names} { incr in_tiles }
}
lappend lines [format "%-36s %12d" "failing endpoints inside the tiles" $in_tiles]
lappend lines [format "%-36s %12s" "worst slack from inputs" $from_inputs]
lappend lines [format "%-36s %12s" "worst slack to outputs" $to_outputs]
lappend lines [format "%-36s %12s" "worst slack between registers" $between_registers]
lappend lines ""
lappend lines "Port budgets count from the reference pin that at_mean_arrival picks over all registers,"
lappend lines "the tiles' among them. Shift is its latency less the mean over the top's own registers."
lappend lines [format "%-8s %9s %8s %9s %8s %9s %7s  %s" clock registers mean "top regs" "top mean" reference shift "reference pin"]
foreach clock [all_clocks] { lappend lines [mean_arrivals $clock $copy_names] }

# Verdict
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [set channel [open signoff/pending]]] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { lappend pending $name }
  }
  close $channel
}
set failed 0
lappend lines ""
if {[llength $bare]} {
  lappend lines "FAIL     [llength $bare] loaded drivers lack parasitics, [lindex $bare 0] first"
  set failed 1
}
set figure [format "worst %s slack %.1f at %s" $check $worst $corner]
if {$worst >= 0} {
  lappend lines "pass     $figure"
} elseif {"$top.flat_timing" in $pending} {
  lappend lines "pending  $figure (listed as $top.flat_timing in signoff/pending)"
} else {
  lappend lines "FAIL     $figure"
  set failed 1
}

# Five worst paths
lappend lines "" "Five worst paths" ""
set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
foreach entry [lrange $ranked 0 4] {
  set end [lindex $entry 1]
  with_output_to_variable path {
    report_checks -path_delay $side -to [get_property $end endpoint] -format full_clock_expanded -digits 1
  }
  lappend lines $path
}

set reports build/$top/reports
if {[info exists ::env(REPORTS)]} { set reports $::env(REPORTS) }
file mkdir $reports
set channel [open $reports/flat_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 [expr {[lsearch -exact $lines "Five worst paths"] - 1}]] \n]
if {$failed} { exit 1 }
