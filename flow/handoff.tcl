# Hand-off Liberty of a routed level at one corner, or its SDC in one mode

# A Liberty session holds one corner, as for the tile's own views. An SDC
# session loads all three, so that its port budgets count from the register
# nearest the mean clock arrival at every corner.
set mode ""
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode ne ""} { set corners {SS TT FF} }
source flow/common.tcl
set tree_built 1
set out build/handoff/$level
if {[info exists ::env(HANDOFF_OUT)]} { set out $::env(HANDOFF_OUT) }
file mkdir $out

if {$mode eq ""} {
  # Views without the port drivers, whose delay would else sit in every arc.
  # The tile's SDC leaves them out under ::no_port_drivers, but the top's sets
  # them unconditionally, so the session reads a copy without those lines.
  set ::no_port_drivers 1
  set file [open $sdc]
  set text [read $file]
  close $file
  set text [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
  if {[string first set_driving_cell $text] >= 0} {
    error "$sdc sets a driving cell in a form that the views' copy can't leave out"
  }
  set sdc build/handoff/work/${level}_views.sdc
  file mkdir [file dirname $sdc]
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file

  open_stage 10_final
  read_spef $build/final.spef
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
  }
} else {
  # The mode's own constraints, port drivers and all, with scan_en held as
  # the mode holds it
  set sdc [dict get [list func $sdc shift sdc/${level}_shift.sdc] $mode]
  read_db $build/10_final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/${top}_$mode.sdc

  # The port drivers come out with the slow corner's library named, which a
  # session at another corner lacks, so the library is left to the reader.
  set file [open $out/${top}_$mode.sdc]
  set text [read $file]
  close $file
  set file [open $out/${top}_$mode.sdc w]
  puts -nonewline $file [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
  close $file
}
