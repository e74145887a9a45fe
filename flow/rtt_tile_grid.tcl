# rtt_tile taps and power grid: M1 and M2 rails, M5 straps as the block's pins

source flow/common.tcl
open_stage 1_floorplan

# Taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# The straps stop at M5 and are the pins by which the top's mesh feeds the
# tile, so that M6 and M7 stay free for the top's wires over the tile.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
pdngen

save_stage 2_grid
