# Scan flop swap: every plain flop becomes its scan twin, with SE on scan_en

source flow/common.tcl
open_stage 2_grid
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { error "no net on port $scan_enable" }
set enable_net [$enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} {
    lappend flops $inst [$db findMaster [dict get $kit_scan_twin $base]_ASAP7_75t_$vt]
  }
}

# The flow's own scan commands crash on this kit, so the swap is done on the
# database. SI stays open until the chains are stitched after placement.
foreach {inst twin} $flops {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  if {$group ne "NULL"} { $group addInst $scan }
}
global_connect

# Flops left without a twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan swap: [expr {[llength $flops] / 2}] flops, $plain left plain"
if {$plain} { error "flops without a scan twin" }

save_stage 3_scan_swap
