# Floorplan and scan targets of a placed level, checked on its DEF in openroad

source flow/kit.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set def build/$level/6_placed.def
if {[info exists ::env(DEF)]} { set def $::env(DEF) }

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef [kit_macro_lefs] { read_lef $lef }
foreach lef $block_lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }

set passed 0
set failed 0
proc check {ok what} {
  if {$ok} {
    incr ::passed
    puts "pass: $what"
  } else {
    incr ::failed
    puts "FAIL: $what"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}

# Routing layers against the limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
check [expr {$max_layer eq $top_layer}] "routing stops at $max_layer, the limit is $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        check 0 "pin [$bterm getName] on [[$box getTechLayer] getName], above $max_layer"
      }
    }
  }
}

# Pin sides
proc side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" :
                  $y <= [$die yMin] + 100 ? "south" : $y >= [$die yMax] - 100 ? "north" : "inside"}]
  list $edge $layer [um $x] [um $y]
}
proc expect_side {patterns edge layer {from ""} {to ""}} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    incr count
    lassign [side $bterm] got_edge got_layer x y
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$got_edge ne $edge || $got_layer ne $layer || ($from ne "" && ($along < $from || $along > $to))} {
      lappend wrong "$name ($got_edge $got_layer)"
    }
  }
  check [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins of $patterns on the $edge edge on $layer[expr {$from ne "" ? [format " within %.1f to %.1f um" $from $to] : ""}][expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

if {$level eq "rtt_tile"} {
  # Utilization: cells, taps and blocks over the core, as signoff counts it
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  set tolerance 0.04
  check [expr {abs($utilization - $routed_utilization) <= $tolerance}] \
    [format "placed utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
      [expr {100 * $routed_utilization}] [expr {100 * $tolerance}]]

  expect_side {*} east $pin_layer

  # Supplies stay on M5 and below
  set high {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr {![llength $high]}] "supply wires up to $max_layer[expr {[llength $high] ? ", found [lsort -unique $high]" : ""}]"
} else {
  # Strip
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check [expr {$aspect >= 4.0}] [format "strip aspect %.2f:1, at least 4:1" $aspect]

  # Tiles: west to east by name, the east four mirrored
  set tiles {}
  set memories {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "rtt_tile"} { lappend tiles [list [$inst getName] $inst] } else { lappend memories $inst }
  }
  set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
  check [expr {[llength $tiles] == 8}] "[llength $tiles] tiles, 8 expected"
  check [expr {[llength $memories] == 10}] "[llength $memories] memories, 10 expected"
  set memory_west [tcl::mathfunc::min {*}[lmap inst $memories { [$inst getBBox] xMin }]]
  set memory_east [tcl::mathfunc::max {*}[lmap inst $memories { [$inst getBBox] xMax }]]
  set hub_from [um [[[lindex $tiles 3] getBBox] xMax]]
  set hub_to [um [[[lindex $tiles 4] getBBox] xMin]]
  foreach tile $tiles index {0 1 2 3 4 5 6 7} {
    set orient [$tile getOrient]
    set want [expr {$index < 4 ? "R0" : "MY"}]
    set box [$tile getBBox]
    set placed_side [expr {[$box xMax] <= $memory_west ? "west" : [$box xMin] >= $memory_east ? "east" : "hub"}]
    check [expr {$orient eq $want && $placed_side eq ($index < 4 ? "west" : "east")}] \
      "tile $index [$tile getName]: $orient, $placed_side of the memories"
    if {$index != 0 && $index != 4} {
      set gap [um [expr {[$box xMin] - [[[lindex $tiles $index-1] getBBox] xMax]}]]
      check [expr {$gap > 0 && $gap <= 12.0}] [format "channel between tiles %d and %d is %.2f um, at most 12" [expr {$index - 1}] $index $gap]
    }
  }

  # Memories: pins face the logic, leaf banks north, hit table and ray buffer south
  set narrow_north 0
  foreach inst $memories {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set pin_edge [expr {$orient in {R0 MX} ? "west" : "east"}]
    set probe_x [expr {$pin_edge eq "west" ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    set facing ""
    foreach other $blocks {
      set other_box [$other getBBox]
      if {$other ne $inst && $probe_x >= [$other_box xMin] && $probe_x <= [$other_box xMax] &&
          [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} { set facing [$other getName] }
    }
    check [expr {$orient in {R0 MY} && $facing eq ""}] "memory $name ($cell) $orient, pins face [expr {$facing eq "" ? "the logic" : $facing}]"
    set north [expr {abs([$box yMax] - [$core yMax]) < $macro_pitch_y * $dbu}]
    set south [expr {abs([$box yMin] - [$core yMin]) < $dbu}]
    switch -glob $cell {
      fakeram_256x64 { check $north "leaf bank memory $name on the north edge" }
      fakeregfile* { check $south "hit table memory $name on the south edge" }
      fakeram_256x128 { check $south "ray buffer memory $name on the south edge" }
      fakeram7_256x32 { incr narrow_north $north }
    }
  }
  check [expr {$narrow_north == 2}] "$narrow_north of the three 256x32 memories on the north edge, the two leaf banks' expected"

  # Pins: stream and clock north and results and scan south at the hub, AXI west
  expect_side {leaf_* ray_* clk rst_n} north $pin_layer_north_south $hub_from $hub_to
  expect_side {hit_* scan_*} south $pin_layer_north_south $hub_from $hub_to
  expect_side {s_axi_* axi_clk axi_rst_n} west $pin_layer_west
}

# Threshold mix of the logic cells, taps left out
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} { dict incr flavours $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set rvt [expr {double([dict get $flavours R]) / $cells}]
set slvt [expr {double([dict get $flavours SL]) / $cells}]
# The mix is a target for the recovered design. Before the Vt recovery it may
# be missed only where signoff/pending lists LEVEL.vt_mix.
set mix_listed 0
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[lindex $line 0] eq "$level.vt_mix"} { set mix_listed 1 }
  }
}
set mix_met [expr {$rvt >= 0.35 && $slvt <= 0.25}]
check [expr {$mix_met || $mix_listed}] \
  [format "threshold mix of %d cells: RVT %.1f%% (at least 35), LVT %.1f%%, SLVT %.1f%% (at most 25)%s" \
    $cells [expr {100 * $rvt}] [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100 * $slvt}] \
    [expr {$mix_met ? "" : ", missed and listed in signoff/pending"}]]

# Scan chains: from each scan input through SI and QN, across buffers and
# inverters, to its output. Each load comes with the inversions on its way.
proc loads_through_buffers {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set out [[$inst findITerm Y] getNet]
      set step [string match *INV* $cell]
      if {$out ne "NULL"} { lappend found {*}[loads_through_buffers $out [expr {$inversions + $step}]] }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list $bterm $inversions] }
  return $found
}
proc clock_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} { lappend plain [$inst getName] }
}
check [expr {![llength $plain]}] "every flop is a scan flop[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "$scan_port_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set clocks {}
    set broken ""
    set last ""
    while {$broken eq ""} {
      set loads [loads_through_buffers $net]
      set si {}
      set out {}
      foreach entry $loads {
        set load [lindex $entry 0]
        if {[string match *dbBTerm* $load]} {
          if {[string match $scan_port_out* [$load getName]]} { lappend out [$load getName] }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend si $load
        }
      }
      if {[llength $si] == 1} {
        set inst [[lindex $si 0] getInst]
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} { set broken "SI of [$inst getName], no scan flop"; break }
        if {[dict get $scan_flops $name]} { set broken "$name met twice"; break }
        dict set scan_flops $name 1
        lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { set broken "QN of $name drives nothing"; break }
      } elseif {[llength $si] == 0 && $out eq [list "$scan_port_out\[$chain\]"]} {
        break
      } else {
        set broken "[llength $si] scan inputs and outputs {$out} after $length flops"
      }
    }
    set clocks [lsort -unique $clocks]
    check [expr {$broken eq "" && $length > 0 && $clocks eq [list $clock]}] \
      "chain $chain: $length flops on [join $clocks ,], expected $clock[expr {$broken ne "" ? ", broken: $broken" : ""}]"
    if {$last ne ""} {
      set d [[$last findITerm D] getNet]
      check [expr {$d eq "NULL" || ![llength [$d getBTerms]]}] "chain $chain ends on [$last getName], not behind an input port"
    }
  }
}
set left [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
check [expr {!$left}] "every scan flop is in a chain, $left left over"

# Scan enable reaches every SE pin through a tree of buffers and inverters,
# without a net inversion
set enable_net [[$block findBTerm $scan_enable] getNet]
set direct {}
foreach iterm [$enable_net getITerms] {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} { lappend direct [[$iterm getInst] getName] }
}
set se_pins 0
set inverted 0
foreach entry [loads_through_buffers $enable_net] {
  lassign $entry load inversions
  if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
    incr se_pins
    if {$inversions % 2} { incr inverted }
  }
}
set flops [dict size $scan_flops]
check [expr {![llength $direct] && [llength [$enable_net getITerms]] <= 16 && $se_pins >= $flops && !$inverted}] \
  "$scan_enable drives [llength [$enable_net getITerms]] cells, [llength $direct] of them no buffer, and reaches $se_pins SE pins ($flops flops, $inverted inverted)"

# Macros inside the die, on the placement grid, and clear of each other
set outside {}
set overlaps {}
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $blocks {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName]/[$other getName]"
    }
  }
}
check [expr {![llength $outside] && ![llength $overlaps]}] \
  "[llength $blocks] macros inside the die and apart[expr {[llength $outside] ? ", outside: [lrange $outside 0 4]" : ""}][expr {[llength $overlaps] ? ", overlapping: [lrange $overlaps 0 4]" : ""}]"
set unplaced [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]
check [expr {![llength $unplaced]}] "every instance placed[expr {[llength $unplaced] ? ", not: [lrange $unplaced 0 4]" : ""}]"

# Every supply pin of every instance on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
check [expr {![llength $loose]}] "every supply pin on a supply net[expr {[llength $loose] ? ", [llength $loose] not: [lrange $loose 0 4]" : ""}]"

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
