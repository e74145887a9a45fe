# Views of the routed block for the level above: LEF, and Liberty at one corner

# Each corner has a session of its own, since a view written with several
# corners loaded takes the slow clock-to-output everywhere.
source flow/common.tcl

# Without the port drivers, whose delay would else sit in every arc
set ::no_port_drivers 1
set tree_built 1
open_stage 10_final
read_spef $build/final.spef
file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
