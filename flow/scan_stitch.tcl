# Scan stitch by location, after global placement

source flow/common.tcl
open_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A chain may not end on the first stage behind an input port
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Flops by clock port
set flops [flops_by_clock]
dict for {port members} $flops {
  if {$port eq ""} { error "no clock port reaches [[lindex $members 0] getName]" }
  if {![dict exists $scan_chains $port]} { error "clock $port has [llength $members] flops and no chain" }
}

# Order along a serpentine across the short side, in bands of 5 um
set die [$block getDieArea]
set across_x [expr {[$die dx] > [$die dy]}]
set band [expr {5 * $dbu}]
proc serpentine_key {inst} {
  global across_x band
  lassign [$inst getLocation] x y
  if {$across_x} { lassign [list $y $x] y x }
  set stripe [expr {$y / $band}]
  set along [expr {$stripe % 2 ? -$x : $x}]
  list $stripe $along
}

set report [open $build/reports/scan_chains.txt w]
dict for {port chains} $scan_chains {
  set keyed [lmap inst [dict get $flops $port] { list {*}[serpentine_key $inst] $inst }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Move a last flop that a port feeds forward in the chain
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [fed_by_port [lindex $members end]]} {
      set members [linsert [lrange $members 0 end-1] $end-1 [lindex $members end]]
      incr end -1
    }
    if {[fed_by_port [lindex $members end]]} { error "chain $chain ends behind an input port" }

    # Stitch
    # ASAP7's scan flop has only QN, so every stage inverts. Shifting does not mind.
    set scan_in [$block findBTerm "$scan_port_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_port_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties scan_out low behind a buffer: that buffer now takes the chain
    set scan_out [$block findBTerm "$scan_port_out\[$chain\]"]
    set driver [driver_of [$scan_out getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "$scan_port_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    puts $report "chain $chain clock $port flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  }
}
close $report

# Ties that now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} { odb::dbInst_destroy $inst }
}

puts [read [open $build/reports/scan_chains.txt]]
save_stage 5_scan_stitch
