# Fill, the final database and netlist, parasitics, reports and the GDS

set corners {SS FF}
source flow/common.tcl
set tree_built 1
open_stage 9_route
set rules $platform/rcx_patterns.rules

# Threshold recovery
# Repair after the tree spends SLVT freely. We swap SLVT cells to LVT where
# setup slack allows, in batches from the most slack down, and take a batch
# back once the worst slack falls under the margin. A layout that comes in
# under the margin keeps its own worst and total slack instead, or it would
# keep every SLVT cell. The flavours share their footprint and pins, so the
# routes stand, and slower cells only add hold.
if {[info exists vt_recovery_margin]} {
  # Port budgets follow the extracted clock arrivals, so the constraints are
  # read again once the wires are extracted
  extract_parasitics -for_timing -ext_model_file $rules
  read_constraints

  # Output paths
  # Flat timing reads the top's output paths up to 10 ps worse than this
  # layout's own timing, since its mean clock arrival takes in the tiles'
  # registers. The cells of every output path with less than output_margin
  # of slack get SLVT, which shares their footprint, and recovery leaves
  # them. Input paths keep their cells, whose hold at the fast corner has
  # no such margin.
  set kept [dict create]
  if {[info exists output_margin]} {
    set ends [find_timing_paths -path_delay max -to [all_outputs] -slack_max $output_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set faster 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [dict exists $kept $inst]} continue
        dict set kept $inst 1
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
        set master [[ord::get_db] findMaster ${stem}SL]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr faster
      }
    }
    puts [format "output paths: %d ends under %.0f ps, %d cells to SLVT, worst setup slack %.1f" \
      [llength $ends] $output_margin $faster [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }

  set floor [expr {min($vt_recovery_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [string match ICG* $name] || [dict exists $kept $inst]} continue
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
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor
        || [sta::time_sta_ui [sta::total_negative_slack_cmd max]] < $total} {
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
