# ASAP7 views, found in the installed platform at run time

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform/lib/NLDM
set kit_tech_lef $platform/lef/asap7_tech_1x_201209.lef

# Threshold flavours, primary first: synthesis maps to RVT and LVT, and
# layout repair may also take SLVT where a level's settings allow it
set kit_vts {R L}
set kit_layout_vts {R L SL}
set kit_vt_names {R RVT L LVT SL SLVT}

# Standard cells
set kit_cell_lefs {}
foreach vt $kit_layout_vts {
  lappend kit_cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner: SS is the slow corner, TT typical, FF fast
proc kit_libs {corner {vts {}}} {
  global kit_lib_dir kit_vts kit_vt_names
  if {$vts eq ""} { set vts $kit_vts }
  set files {}
  foreach vt $vts {
    set name [dict get $kit_vt_names $vt]
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# Memories: one typical view serves every corner
set kit_macros {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
proc kit_macro_lefs {} {
  global platform kit_macros
  lmap name $kit_macros { string cat $platform/lef/$name.lef }
}
proc kit_macro_libs {} {
  global kit_lib_dir kit_macros
  lmap name $kit_macros { string cat $kit_lib_dir/$name.lib }
}

# Cells that synthesis and repair leave alone
# Flops without a rising-edge scan twin, latches, and the platform's smallest
# drive strengths, which crowd pin access. The instantiated ICG stays usable.
set kit_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  TAPCELL* FILLER* DECAP*
}

# Layout may size the scan flops that the swap has put in
set kit_dont_use_layout [lsearch -all -inline -not -exact $kit_dont_use SDF*]
lappend kit_dont_use_layout SDFL*

# Scan flop for each plain flop; both store QN = !D
set kit_scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
