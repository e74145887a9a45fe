# rtt_tile floorplan: the frozen outline, pins on the hub side

source flow/common.tcl
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core was sized at the RTL freeze from the synthesized area, with each
# flop as its scan twin. It stays as it was, so that the top's floorplan and
# the tile's LEF stand, and the area now only reports the utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> base vt]} {
    set master [[ord::get_db] findMaster [dict get $kit_scan_twin $base]_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# Pins on the east edge in interface groups, from north to south
suppress_message PPL 70
set groups {bc_* rl_* {clk rst_n scan_en scan_in*} {res_* refuse_* room stat_* scan_out*}}
set ordered {}
foreach group $groups {
  set names {}
  foreach pattern $group {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ordered && $name ni $names} { lappend names $name }
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
    error "port [$bterm getName] has no pin group"
  }
}

set track_pitch 0.048
set track_offset 0.012
set span [expr {$pin_span * $die_height}]
set step [expr {$span / [llength $ordered]}]
if {$step < 2 * $track_pitch} { error "pins need [expr {2 * $track_pitch * [llength $ordered]}] um of edge" }
set y [expr {($die_height + $span) / 2}]
foreach name $ordered {
  set y [expr {$y - $step}]
  set on_track [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $die_width $on_track] -force_to_die_boundary
}

save_stage 1_floorplan
