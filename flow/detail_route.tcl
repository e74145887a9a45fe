# Detailed route, and repair on extracted wires

set corners {SS FF}
source flow/common.tcl
set tree_built 1
open_stage 8_grt
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
set rules $platform/rcx_patterns.rules

# Route
detailed_route -output_drc $build/reports/9_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires
repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
  -route_args [list -output_drc $build/reports/9_drc.rpt]

# Checks
set faults [check_wiring]
if {$faults} { error "$faults wiring faults after routing" }

save_stage 9_route
