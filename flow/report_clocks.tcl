# Clock latency, skew and slew at the registers of a level's final layout, one corner a session

source flow/common.tcl
set database $build/10_final.odb
if {[info exists ::env(DATABASE)]} { set database $::env(DATABASE) }
set parasitics $build/final.spef
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }

# Final layout and its parasitics
# We read the SPEF ahead of the SDC, so that the port budgets are set against
# the extracted clock arrivals.
foreach file [list $database $parasitics] {
  if {![file exists $file]} { error "$file is missing" }
}
read_db $database
read_spef $parasitics
set tree_built 1
read_constraints
if {![llength [all_clocks]]} { error "$sdc defines no clock" }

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

# Latency and slew by clock pin, for the level's own registers and apart for
# memories and hardened blocks. Latency is midway between the early and the
# late arrival, as the port budgets take it.
proc clock_sinks {clock} {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set own {}
  set blocks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {1 in [lmap out $outputs { get_property $out is_clock }]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    lassign [expr {$rise_early ne "---" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
    set latency [expr {($early + $late) / 2.0 - $rise}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict set blocks $pin [list $latency $slew]
    } else {
      dict set own $pin [list $latency $slew]
    }
  }
  return [list $own $blocks]
}

# Count, least, mean and greatest latency, with the pins of the extremes
proc latency_summary {sinks} {
  set sum 0.0
  set least {}
  set most {}
  dict for {pin values} $sinks {
    set latency [lindex $values 0]
    set sum [expr {$sum + $latency}]
    if {$least eq "" || $latency < [lindex $least 0]} { set least [list $latency $pin] }
    if {$most eq "" || $latency > [lindex $most 0]} { set most [list $latency $pin] }
  }
  list [dict size $sinks] [lindex $least 0] [expr {$sum / [dict size $sinks]}] [lindex $most 0] \
    [get_full_name [lindex $least 1]] [get_full_name [lindex $most 1]]
}

set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [set channel [open signoff/pending]]] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { lappend pending $name }
  }
  close $channel
}

# Outcome of one check, and the line that tells it; a check without a name
# can't be left pending
set failed 0
set checks {}
proc judge {name ok text} {
  global failed checks pending
  if {$ok} {
    lappend checks "pass     $text"
  } elseif {$name ne "" && $name in $pending} {
    lappend checks "pending  $text (listed as $name in signoff/pending)"
  } else {
    lappend checks "FAIL     $text"
    incr failed
  }
}

# Latency and skew by clock
judge "" [expr {![llength $bare]}] "every loaded driver has parasitics"
set lines {}
lappend lines "Clocks of $level at $corner: latency and skew count the level's own registers,\
without clock gates, memories and hardened blocks (times in ps)"
lappend lines "Database $database, parasitics $parasitics, [llength $bare] loaded drivers without parasitics"
lappend lines ""
lappend lines [format "%-8s %7s %9s %8s %8s %8s %7s %7s %6s" \
  clock period registers "min" mean "max" skew limit slew]
set block_lines {}
set extremes {}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [clock_sinks $clock] own blocks
  dict set sinks $name $own
  if {![dict size $own]} {
    judge "" 0 "$name reaches no register of $level"
    continue
  }
  lassign [latency_summary $own] count least mean most least_pin most_pin
  set skew [expr {$most - $least}]
  set limit [expr {0.1 * $period}]
  set slew 0.0
  dict for {pin values} $own { set slew [expr {max($slew, [lindex $values 1])}] }
  lappend lines [format "%-8s %7.0f %9d %8.1f %8.1f %8.1f %7.1f %7.1f %6.1f" \
    $name $period $count $least $mean $most $skew $limit $slew]
  lappend extremes "$name earliest $least_pin, latest $most_pin"
  judge $level.clock_skew [expr {$skew <= $limit}] [format "%s skew %.1f, at most %.1f" $name $skew $limit]
  if {[dict size $blocks]} {
    lassign [latency_summary $blocks] count least mean most
    lappend block_lines [format "%-8s %4d pins, latency %.1f to %.1f" $name $count $least $most]
  }
}
lappend lines "" {*}$extremes
if {[llength $block_lines]} {
  lappend lines "" "Clock pins of memories and hardened blocks, not counted above" {*}$block_lines
}

# AXI clock against the core clock at the bridge
# The bridge's own clk registers are the ones that meet axi_clk paths. Where
# it has none, the clk register nearest each axi_clk register stands in.
if {$level eq "alloa_rtt"} {
  set axi [expr {[dict exists $sinks axi_clk] ? [dict get $sinks axi_clk] : {}}]
  set core [expr {[dict exists $sinks clk] ? [dict get $sinks clk] : {}}]
  set bridge [dict filter $core script {pin values} { regexp {^u_axi[./]} [get_full_name $pin] }]
  set chosen "the clk registers of u_axi"
  if {![dict size $bridge] && [dict size $axi]} {
    set chosen "the clk register nearest each axi_clk register"
    set block [ord::get_db_block]
    set places {}
    foreach pin [dict keys $core] {
      lappend places [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] $pin
    }
    foreach pin [dict keys $axi] {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      set distances [lmap {place other} $places {
        list [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] $other
      }]
      set nearest [lindex [lsort -integer -index 0 $distances] 0 1]
      dict set bridge $nearest [dict get $core $nearest]
    }
  }
  if {[dict size $axi] && [dict size $bridge]} {
    set axi_mean [lindex [latency_summary $axi] 2]
    set bridge_mean [lindex [latency_summary $bridge] 2]
    set gap [expr {$axi_mean - $bridge_mean}]
    lappend lines "" "Bridge: $chosen, [dict size $bridge] registers"
    foreach pin [lsort [lmap pin [dict keys $bridge] { get_full_name $pin }]] { lappend lines "  $pin" }
    judge alloa_rtt.axi_clock_balance [expr {abs($gap) <= 30}] [format \
      "axi_clk mean %.1f against clk mean %.1f at the bridge, %+.1f, within 30" $axi_mean $bridge_mean $gap]
  } else {
    judge "" 0 "no axi_clk registers, or no clk registers to balance them against"
  }
}

lappend lines "" "Checks" {*}$checks
set reports $build/reports
if {[info exists ::env(REPORTS)]} { set reports $::env(REPORTS) }
file mkdir $reports
set channel [open $reports/clocks_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  puts "$failed clock checks of $level at $corner failed"
  exit 1
}
