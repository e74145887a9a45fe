# laypnr settings for repair at the placement, sourced by flow/detail_place.tcl

set_effort $repair_effort

# Some of the top's worst ends are out of reach until the RTL changes. Without
# this the repair stops at them and leaves ends open that it could close.
set_opt_config -close_reachable 1
