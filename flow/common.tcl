# Set-up shared by every layout stage: level settings, views, stage database

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(LEVEL_BUILD)]} { set build $::env(LEVEL_BUILD) }
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)
if {![info exists setup_margin]} { set setup_margin 0 }

# Views at one corner, the slow one unless CORNER names another. Stages from
# the clock tree on set corners to the slow and fast corner before this file.
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
if {![info exists corners]} { set corners [list $corner] }
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef [kit_macro_lefs] { read_lef $lef }
foreach lef $block_lefs { read_lef $lef }
set corner_option {}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach view_corner $corners {
  if {[llength $corners] > 1} { set corner_option [list -corner $view_corner] }
  foreach lib [kit_libs $view_corner $layout_vts] { read_liberty {*}$corner_option $lib }
  foreach lib [kit_macro_libs] { read_liberty {*}$corner_option $lib }
  foreach lib $block_libs { read_liberty {*}$corner_option [string map [list @CORNER@ $view_corner] $lib] }
}
set_dont_use $kit_dont_use_layout

proc read_constraints {} {
  global sdc platform
  set ::scan_free 1
  if {[info exists ::tree_built]} { set ::clock_tree_built 1 }
  read_sdc $sdc
  source $platform/setRC.tcl
  if {[llength $::signal_wire_layers]} { set_wire_rc -signal -layers $::signal_wire_layers }
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
  if {[info exists ::tree_built]} { set_propagated_clock [all_clocks] }
}

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

file mkdir $build/reports

# Driving pin of a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Input ports whose net reaches logic other than a buffer get a buffer of
# their own. Repair after the tree can take out a port's buffer, and the
# sign-off wants one between every port and its logic.
proc buffer_bare_inputs {cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_${name} -net_name port_${name}
    puts "port buffer on [$bterm getName]"
    incr count
  }
  return $count
}

# The clock port that reaches a net through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  set driver [expr {$port eq "" ? [driver_of $net] : "NULL"}]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of($net) $port
  return $port
}

# Flip-flops, plain or scan, by the clock port that reaches them
proc flops_by_clock {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
    dict lappend found $port $inst
  }
  return $found
}

# Ports whose net meets logic other than a buffer, after repairs that may
# have moved a port's loads. Each gets a buffer next to it.
proc buffer_bare_ports {cell} {
  set count 0
  foreach port [get_ports *] {
    if {[get_property $port is_clock]} continue
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} continue
    set input [expr {[get_property $port direction] eq "input"}]
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net] {
      set buffer [string match BUF* [get_property [get_property $pin instance] ref_name]]
      set driver [expr {[get_property $pin direction] eq "output"}]
      if {!$buffer && ($input || $driver)} { set bare 1 }
    }
    if {!$bare} continue
    if {$input} {
      insert_buffer -buffer_cell $cell -net $net -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins [list $port] -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  puts "port buffers added: $count"
}

# Repair of the port paths to a margin of their own
# Flat timing reads the top's port paths worse than a layout session does:
# its mean clock arrival takes in the tiles' registers, which share less of
# the tree with the top's registers, so inputs launch later and outputs get
# less reconvergence credit. Every cell off the port paths under the margin
# and every net that meets none of their cells is dont_touch here, so the
# repair sizes, buffers and rebuilds only those paths.
proc repair_port_paths {margin options} {
  set block [ord::get_db_block]
  set paths [concat \
    [find_timing_paths -path_delay max -from [all_inputs] -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay max -to [all_outputs] -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
  set free [dict create]
  set free_nets [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      dict set free $inst 1
    }
  }
  dict for {inst value} $free {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set free_nets [$iterm getNet] 1 }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held_nets $net }
  }
  puts [format "port paths: %d ends under %.0f ps, %d cells free" [llength $paths] $margin [dict size $free]]
  repair_timing -setup -skip_pin_swap {*}$options -setup_margin $margin
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
}
