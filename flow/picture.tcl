# Layout picture of a stage, drawn by openroad from the stage's DEF

source flow/kit.tcl
set build build/$::env(LEVEL)
source flow/$::env(LEVEL).tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef [kit_macro_lefs] { read_lef $lef }
foreach lef $block_lefs { read_lef $lef }
read_def $build/$::env(STAGE).def

# Cells by kind
# Wires and fill are left out, since the supply straps would hide the rest.
# Standard cells show green, tiles yellow and memories cyan.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group [expr {[$master getName] eq "rtt_tile" ? 1 : 2}]
  } elseif {[$master getType] eq "CORE"} {
    set group 0
  } else {
    continue
  }
  gui::highlight_inst [$inst getName] $group
}

# PIXELS (2000 unless set) along the longer side of the die, or of AREA in um
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(AREA)]} { set area $::env(AREA) }

# Or the cells whose names match AROUND, with 20 um on each side
if {[info exists ::env(AROUND)]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match $::env(AROUND) [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} { error "no cell matches $::env(AROUND)" }
  set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] / $dbu - 20}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] / $dbu - 20}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] / $dbu + 20}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] / $dbu + 20}]]
}
lassign $area left bottom right top
set longer [expr {max($right - $left, $top - $bottom)}]
set pixels 2000
if {[info exists ::env(PIXELS)]} { set pixels $::env(PIXELS) }
save_image -area $area -resolution [expr {$longer / double($pixels)}] $::env(PICTURE)
