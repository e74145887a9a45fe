# Global placement, timing driven, around fixed pins and blocks

source flow/common.tcl
open_stage 3_scan_swap
global_placement -timing_driven -density $place_density
save_stage 4_global_place
