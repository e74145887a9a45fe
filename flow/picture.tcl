# Layout picture of a stage, drawn by openroad from the stage's DEF

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef [kit_macro_lefs] { read_lef $lef }
foreach lef $block_lefs { read_lef $lef }
read_def build/$::env(LEVEL)/$::env(STAGE).def

# Supply wires left out, so that the cells show
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# PIXELS (2000 unless set) along the longer side of the die, or of AREA in um
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(AREA)]} { set area $::env(AREA) }
lassign $area left bottom right top
set longer [expr {max($right - $left, $top - $bottom)}]
set pixels 2000
if {[info exists ::env(PIXELS)]} { set pixels $::env(PIXELS) }
save_image -area $area -resolution [expr {$longer / double($pixels)}] $::env(PICTURE)
