# Setup paths from the result arbiter's last_winner registers, on one routed
# database with its extracted wires, at one corner (SS unless CORNER names
# another). Run on the 1.0 base and on the ECO'd top, it gives the winner's
# path (to the commit stage's registers) and the patched registers' own
# next-state path before and after the ECO.
source flow/common.tcl
set tree_built 1
open_stage 10_final
read_spef $build/final.spef
set registers [get_cells -hierarchical *u_arbiter.last_winner*]
if {[llength $registers] != 7} {
  error "expected the 7 last_winner registers, found [llength $registers]"
}
puts "last_winner registers: [llength $registers]"
report_checks -path_delay max -from $registers -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -from $registers -format full -fields {fanout cap slew}
