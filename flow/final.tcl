# Fill, the final database and netlist, parasitics, reports and the GDS

set corners {SS FF}
source flow/common.tcl
set tree_built 1
open_stage 9_route
set rules $platform/rcx_patterns.rules

# Threshold recovery
# Repair after the tree spends SLVT freely. We swap SLVT cells to LVT where
# setup slack allows, in batches from the most slack down, and take a batch
# back once the worst slack falls under the margin. The flavours share their
# footprint and pins, so the routes stand, and slower cells only add hold.
if {[info exists vt_recovery_margin]} {
  extract_parasitics -for_timing -ext_model_file $rules
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [string match ICG* $name]} continue
    set cell [get_cells [$inst getName]]
    set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell] { get_property $pin slack_max }]]
    lappend candidates [list $slack $inst]
  }
  set before [llength $candidates]
  set swapped 0
  set candidates [lsort -real -decreasing -index 0 $candidates]
  for {set first 0} {$first < [llength $candidates]} {incr first $vt_recovery_batch} {
    set batch [lrange $candidates $first [expr {$first + $vt_recovery_batch - 1}]]
    foreach entry $batch {
      set inst [lindex $entry 1]
      set name [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-2]L]
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $vt_recovery_margin} {
      foreach entry $batch {
        set inst [lindex $entry 1]
        set name [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      }
      break
    }
    incr swapped [llength $batch]
  }
  puts [format "threshold recovery: %d of %d SLVT cells to LVT, worst setup slack %.1f" \
    $swapped $before [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

source flow/write_final.tcl
