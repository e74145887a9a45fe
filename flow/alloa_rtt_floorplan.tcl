# alloa_rtt floorplan: a strip with the AXI column, the tiles and the hub

source flow/common.tcl
read_verilog $build/synth/netlist.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Tiles, west to east by name
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtt_tile"} { lappend tiles $inst }
}
proc by_name {insts} {
  lmap entry [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $entry 1 }
}
set tiles [by_name $tiles]
if {[llength $tiles] != 8} { error "expected 8 tiles, found [llength $tiles]" }
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# Memories, grouped by the address nets that they share
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rtt_tile"} { lappend memories $inst }
}
foreach inst $memories { set group($inst) $inst }
proc group_root {inst} {
  global group
  while {$group($inst) ne $inst} { set inst $group($inst) }
  return $inst
}
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr_in|raddr_in)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend sharing $net $inst
  }
}
dict for {net insts} $sharing {
  foreach inst [lrange $insts 1 end] { set group([group_root $inst]) [group_root [lindex $insts 0]] }
}
set groups {}
foreach inst $memories { dict lappend groups [group_root $inst] $inst }

proc kind {inst} { [$inst getMaster] getName }
set hit_table {}
set ray_buffer {}
set leaf_banks {}
dict for {root insts} $groups {
  set kinds [lsort [lmap inst $insts { kind $inst }]]
  if {[lsearch $kinds fakeregfile_128x64] >= 0} {
    lappend hit_table {*}$insts
  } elseif {$kinds eq {fakeram7_256x32 fakeram_256x128}} {
    set ray_buffer [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts]
  } elseif {$kinds eq {fakeram7_256x32 fakeram_256x64 fakeram_256x64}} {
    lappend leaf_banks [by_name $insts]
  } else {
    error "memories sharing an address make no known group: [lmap inst $insts { $inst getName }]"
  }
}
set hit_table [by_name $hit_table]
set leaf_banks [lmap entry [lsort -dictionary -index 0 [lmap bank $leaf_banks { list [[lindex $bank 0] getName] $bank }]] { lindex $entry 1 }]
if {[llength $hit_table] != 2 || [llength $ray_buffer] != 2 || [llength $leaf_banks] != 2} {
  error "expected two leaf banks, a ray buffer pair and a hit table pair"
}

# Leaf buffer along the north edge in facing pairs: each pair's pins face the
# logic channel between them, and pairs stand back to back
proc pick {bank kind} { lsearch -all -inline -exact -index 0 [lmap inst $bank { list [kind $inst] $inst }] $kind }
lassign [lmap entry [pick [lindex $leaf_banks 0] fakeram_256x64] { lindex $entry 1 }] bank0_a bank0_b
lassign [lmap entry [pick [lindex $leaf_banks 1] fakeram_256x64] { lindex $entry 1 }] bank1_a bank1_b
set bank0_c [lindex [pick [lindex $leaf_banks 0] fakeram7_256x32] 0 1]
set bank1_c [lindex [pick [lindex $leaf_banks 1] fakeram7_256x32] 0 1]
set north_pairs [list [list $bank0_a $bank0_b] [list $bank0_c $bank1_c] [list $bank1_a $bank1_b]]
set south_pairs [list $ray_buffer $hit_table]

proc pair_width {pair} {
  global memory_channel
  expr {[um [[[lindex $pair 0] getMaster] getWidth]] + $memory_channel + [um [[[lindex $pair 1] getMaster] getWidth]]}
}
proc band_width {pairs} {
  global memory_back_gap
  set width [expr {($memory_back_gap) * ([llength $pairs] - 1)}]
  foreach pair $pairs { set width [expr {$width + [pair_width $pair]}] }
  return $width
}
set hub_width [expr {2 * $hub_edge + max([band_width $north_pairs], [band_width $south_pairs])}]

# Strip outline
set core_height $tile_height
set core_width [expr {$axi_column + 8 * $tile_width + 9 * $tile_channel + $hub_width}]
set site_width 0.054
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set x0 $core_margin
set y0 $core_margin_south
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $kit_site -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# Tiles: pins on the east edge, so the east half is mirrored to face the hub
proc snap {value} { expr {round($value / 0.054) * 0.054} }
set x [expr {$x0 + $axi_column + $tile_channel}]
foreach tile [lrange $tiles 0 3] {
  place_macro -macro_name [$tile getName] -location [list [snap $x] $y0] -orientation R0 -exact
  set x [expr {$x + $tile_width + $tile_channel}]
}
set hub_x0 [snap [expr {$x0 + $axi_column + 4 * ($tile_width + $tile_channel) + $tile_channel}]]
set hub_x1 [expr {$hub_x0 + $hub_width}]
set x [expr {$hub_x1 + $tile_channel}]
foreach tile [lrange $tiles 4 7] {
  place_macro -macro_name [$tile getName] -location [list [snap $x] $y0] -orientation MY -exact
  set x [expr {$x + $tile_width + $tile_channel}]
}

# Memories: left of a pair mirrored so that its pins face right
proc place_pairs {pairs x top} {
  global memory_channel memory_back_gap y0 y1 macro_pitch_y
  foreach pair $pairs {
    lassign $pair left right
    foreach inst [list $left $right] orient {MY R0} {
      set height [um [[$inst getMaster] getHeight]]
      set y [expr {$top ? $y0 + floor(($y1 - $height - $y0) / $macro_pitch_y) * $macro_pitch_y : $y0}]
      place_macro -macro_name [$inst getName] -location [list [snap $x] $y] -orientation $orient -exact
      set x [expr {$x + [um [[$inst getMaster] getWidth]] + ($orient eq "MY" ? $memory_channel : $memory_back_gap)}]
    }
  }
}
set hub_middle [expr {($hub_x0 + $hub_x1) / 2}]
place_pairs $north_pairs [expr {$hub_middle - [band_width $north_pairs] / 2}] 1
place_pairs $south_pairs [expr {$hub_middle - [band_width $south_pairs] / 2}] 0
foreach inst [concat $tiles $memories] { [$block findInst [$inst getName]] setPlacementStatus FIRM }

# The rows left above the north memories by the track grid reach the power
# grid only at their ends, so they get no cells.
foreach inst [concat {*}$north_pairs] {
  set box [$inst getBBox]
  if {[$box yMax] >= round($y1 * $dbu)} continue
  set halo [expr {round($memory_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {round($y1 * $dbu)}]
}

# Channels hold repeaters and no hub logic
proc span {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box xMax]]
}
set spans [list [list $x0 [expr {$x0 + $axi_column}]]]
foreach tile [lrange $tiles 0 3] { lappend spans [span $tile] }
lappend spans [list $hub_x0 $hub_x1]
foreach tile [lrange $tiles 4 7] { lappend spans [span $tile] }
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  set blockage [odb::dbBlockage_create $block [expr {round([lindex $west 1] * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round([lindex $east 0] * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# AXI4-Lite slave in the west column: the axi_clk registers and the logic that
# feeds them and the AXI outputs. The core registers that it reads go with
# their own logic into a box at the hub's west side, or the placer drags them
# towards the column. Regions are closed to all other cells, repair buffers
# too, so both stay small.
proc fan_in {iterm group {found {}}} {
  global visited
  set net [$iterm getNet]
  if {$net eq "NULL"} { return $found }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[info exists visited($inst)] || [$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set visited($inst) 1
    $group addInst $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set found [fan_in $input $group $found] }
    }
  }
  return $found
}
proc region {name boxes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  }
  odb::dbGroup_create $region $name
}
proc inputs_of {inst} {
  lmap input [$inst getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getName] eq "CLK"} continue
    set input
  }
}

# The slave's clk registers feed the hub across the strip. Placed freely
# they sank to the column's foot, and their wires then ran along the south
# edge into the hub's most crowded corner, so they keep to a band at the
# column's middle, level with the read-out box. The rest of the column lies
# above and below the band, since regions must not overlap.
set middle [expr {($y0 + $y1) / 2}]
set band_bottom [expr {$middle - $readout_box_height / 2}]
set band_top [expr {$middle + $readout_box_height / 2}]
set column_right [expr {$x0 + $axi_column}]
set axi_group [region axi_column [list [list $x0 $y0 $column_right $band_bottom] [list $x0 $band_top $column_right $y1]]]
set bridge_group [region axi_bridge [list [list $x0 $band_bottom $column_right $band_top]]]
set flops [flops_by_clock]
if {![dict exists $flops axi_clk]} { error "no register on axi_clk" }
# The slave's clk registers stand beside its axi_clk registers, so that the
# two clocks meet only inside the column.
set bridge {}
foreach inst [dict get $flops clk] {
  if {[string match u_axi.* [$inst getName]]} { lappend bridge $inst }
}
foreach inst [dict get $flops axi_clk] {
  set visited($inst) 1
  $axi_group addInst $inst
}
foreach inst $bridge {
  set visited($inst) 1
  $bridge_group addInst $inst
}
set read_registers {}
foreach inst [concat [dict get $flops axi_clk] $bridge] {
  foreach input [inputs_of $inst] { lappend read_registers {*}[fan_in $input $axi_group] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match s_axi_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend read_registers {*}[fan_in $iterm $axi_group] }
  }
}

set readout_group [region axi_readout [list [list [expr {$hub_x0 + $hub_edge}] $band_bottom \
  [expr {$hub_x0 + $hub_edge + $readout_box_width}] $band_top]]]
set readout 0
foreach inst [lsort -unique $read_registers] {
  if {[info exists visited($inst)] || [clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set visited($inst) 1
  $readout_group addInst $inst
  incr readout
}
foreach inst [$readout_group getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach input [inputs_of $inst] { fan_in $input $readout_group }
}
puts "AXI column: [llength [$axi_group getInsts]] cells; core registers that it reads: $readout, with their logic [llength [$readout_group getInsts]] cells"

# Pins: north and south at the hub, AXI on the west
suppress_message PPL 70
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} { lappend names $name }
    }
  }
  lsort -dictionary $names
}
proc spread {names layer from to fixed vertical} {
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / ([llength $names] + 1)}]
  if {$step < 2 * $pitch} { error "[llength $names] pins need more than [expr {$to - $from}] um" }
  set along $from
  foreach name $names {
    set along [expr {$along + $step}]
    set on_track [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set location [expr {$vertical ? [list $on_track $fixed] : [list $fixed $on_track]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}
set die_top [expr {$y1 + $core_margin}]
set north [concat [ports {leaf_*}] [ports {clk rst_n}] [ports {ray_*}]]
set south [concat [ports {hit_*}] [ports {scan_*}]]
set west [ports {axi_clk axi_rst_n s_axi_*}]
spread $north $pin_layer_north_south $hub_x0 $hub_x1 $die_top 1
spread $south $pin_layer_north_south $hub_x0 $hub_x1 0 1
spread $west $pin_layer_west $y0 $y1 0 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni [concat $north $south $west]} { error "port [$bterm getName] has no side" }
}

puts [format "floorplan: tiles %.3f x %.3f um, hub %.3f um, core %.3f x %.3f um" \
  $tile_width $tile_height $hub_width $core_width $core_height]
save_stage 1_floorplan
