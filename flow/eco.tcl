# Functional ECO on the routed top
#
# We take the routed database of the base release and the patch that
# flow/eco_patch.py found between its netlist and the new RTL's. The patch's
# cells go in beside their fan-in and fan-out, with every other cell locked,
# the gates that nothing reads any more go, and only the nets whose pins
# changed are routed again. Timing and hold are repaired within the patch.

set corners {SS FF}
source flow/common.tcl
set tree_built 1
set base $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
read_db $base/10_final.odb
read_constraints
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# Slack of the patched registers, and the worst of all
proc report_patch {title} {
  set paths [open $::build/reports/eco_paths.txt a]
  puts $paths "\n$title"
  close $paths
  report_checks -path_delay max -to [get_pins $::patch_ends] -fields {fanout cap slew} -format full_clock_expanded \
    >> $::build/reports/eco_paths.txt
  puts "$title:"
  foreach {side name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_pins $::patch_ends]] 0]
    puts [format "  %s slack at the patched registers %.1f ps, worst %.1f ps" $name \
      [get_property $path slack] [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts "    from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

# Each corner gets the SPEF by name, as when the corners are timed one at a time
proc read_parasitics {spef} {
  foreach corner $::corners { read_spef -corner $corner $spef }
}

# Slack before the patch, on the base's own extraction
set patch_ends {}
set text [read [open $patch]]
foreach {line instance pin} [regexp -all -inline -line {^eco_rewire \{(\S+)\} (\S+)} $text] {
  lappend patch_ends [string map {[ \\[ ] \\]} $instance/$pin]
}
read_parasitics $base/final.spef
file delete $build/reports/eco_paths.txt
report_patch "before the patch"

# Start state, for the report
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [is_fill $inst]]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [pin_list $net]
}

# Fill leaves room for the patch. Where nothing changed, fill comes back
# with the same names, since they follow the row and site.
remove_fillers
global_route -start_incremental

# Patch
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
proc patch_target {target} {
  lassign $target kind name
  switch $kind {
    old {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "patch reads net $name, which the database lacks" }
      return $net
    }
    new - out { return [patch_net $name] }
    default { error "patch target $target is not understood" }
  }
}
set patch_cells {}
proc eco_inverter {name output from} {
  set inst [odb::dbInst_create $::block [$::db findMaster INVx2_ASAP7_75t_R] $name]
  [$inst findITerm A] connect [patch_target [list old $from]]
  [$inst findITerm Y] connect [patch_net $output]
  lappend ::patch_cells $inst
}
proc eco_cell {name master source pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no cell $master for $source" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin target} $pins {
    [$inst findITerm $pin] connect [patch_target $target]
  }
  lappend ::patch_cells $inst
}
set rewired 0
set rewired_pins {}
set unread {}
proc eco_rewire {instance pin target} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "patch rewires $instance, which the database lacks" }
  set iterm [$inst findITerm $pin]
  lappend ::unread [$iterm getNet]
  lappend ::rewired_pins $instance $pin
  $iterm disconnect
  $iterm connect [patch_target $target]
  incr ::rewired
}
source $patch
puts "patch: [llength $patch_cells] cells added, $rewired pins rewired"

# Dead gates
# A cell whose outputs nobody reads goes, and then its own fan-in may follow.
# Registers, memories, tiles, clock gates and ties stay.
proc reads_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 1 }
    }
  }
  return 0
}
proc driver_inst {net} {
  set driver [driver_of $net]
  expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}
set swept 0
set queue {}
foreach net $unread { lappend queue [driver_inst $net] }
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
  if {[regexp {^(ICG|TAPCELL|TIE)} [$master getName]]} continue
  if {[reads_output $inst]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { lappend outputs $net } else { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  foreach net $inputs { lappend queue [driver_inst $net] }
}
puts "patch: $swept cells without readers removed"

# Place beside fan-in and fan-out
# Each new cell starts at the mean of the pins that it meets, which for
# cells of the patch are taken in a few rounds from their own neighbours.
proc mean_place {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {![dict exists $placed [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $patch_cells {
    set spot [mean_place $inst $placed]
    if {![llength $spot]} continue
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $patch_cells {
  if {![$inst isPlaced]} { error "patch cell [$inst getName] meets no placed cell" }
}

# Legal places for the new cells alone: the others are locked, and get
# their own status back afterwards
proc lock_others {cells} {
  global block
  set free {}
  foreach inst $cells { dict set free [$inst getName] 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || ![$inst isPlaced]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $held
}
proc unlock {held} {
  dict for {inst status} $held { $inst setPlacementStatus $status }
}
set held [lock_others $patch_cells]
detailed_placement
unlock $held
global_route -end_incremental

# Nets whose pins changed lose their wires
proc reroute_changed {} {
  global block start_pins rerouted
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_list $net]} continue
    dict set rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set rerouted {}
reroute_changed
puts "patch: [dict size $rerouted] nets to route again"
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
report_patch "after the route"

# Repair within the patch
# Only where the patch misses a margin. Every cell of the base, and every
# net that meets no patch cell, is dont_touch here, so repairs can size and
# buffer only the patch and its nets.
proc touch_base {cells value} {
  global block
  set free {}
  set free_nets {}
  foreach inst $cells {
    dict set free [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set free_nets [[$iterm getNet] getName] 1 }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} { $inst setDoNotTouch $value }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch $value }
  }
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  touch_base $patch_cells 1
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
  }
  set held [lock_others $new_cells]
  detailed_placement
  unlock $held
  global_route -end_incremental
  touch_base $patch_cells 0
  reroute_changed
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -for_timing -ext_model_file $rules
  report_patch "after repair"
}
set faults [check_wiring]
if {$faults} { error "$faults wiring faults after routing" }

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# What changed
set added {}
set removed {}
set resized {}
set moved {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation]} { lappend moved $name }
}
dict for {name entry} $start_cells {
  if {![dict exists $current $name]} { lappend removed $name }
}
set report [open $build/reports/eco.txt w]
set rerouted [dict keys $rerouted]
set lists [list added $added removed $removed resized $resized moved $moved]
foreach {title names} $lists {
  set fill 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" ? [is_fill $inst] : [lindex [dict get $start_cells $name] 2]} { incr fill }
  }
  puts $report [format "cells %s: %d, of which fill %d" $title [llength $names] $fill]
}
puts $report "nets rerouted: [llength $rerouted]"
foreach {title names} [concat $lists [list "nets rerouted" $rerouted]] {
  puts $report "\n$title"
  foreach name [lsort -dictionary $names] { puts $report "  $name" }
}
close $report
puts "patch: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets rerouted, fill included"

source flow/write_final.tcl

# Slack on the database as written, fill included, with its own SPEF
read_parasitics $build/final.spef
report_patch "as written"
