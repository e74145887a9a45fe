# alloa_rtt taps and power grid

source flow/common.tcl
open_stage 1_floorplan

# Taps, with rows cut clear of the tiles and memories
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $memory_halo -halo_width_y $memory_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Top grid
# Rails and M5 straps feed the hub and the AXI column. An M8 and M9 mesh runs
# over the whole strip and drops to the M5 straps and the tiles' M5 pins.
# The platform gives M8 and M9 no resistance; the extraction rules' values
# stand in, so that drop analysis can run on this grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing $mesh_spacing \
  -pitch $mesh_m8_pitch -offset [expr {$mesh_m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# Stock via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so these connects get a wider cut pitch.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the mesh drops straight to their M5 pins
define_pdn_grid -macro -name tiles -cells rtt_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers [list $strap_layer M8] -cut_pitch {0.078 0.078}

# Memories: M5 straps of their own cross their M4 pins four times as often
# as the core's, since a memory's current enters through a few pin strips
define_pdn_grid -macro -name memories -cells [join $kit_macros |] -halo [list $memory_halo $memory_halo]
add_pdn_stripe -grid memories -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $memory_strap_pitch -offset $strap_offset
add_pdn_connect -grid memories -layers [list M4 $strap_layer]
add_pdn_connect -grid memories -layers [list $strap_layer M8] -cut_pitch {0.078 0.078}

pdngen

save_stage 2_grid
