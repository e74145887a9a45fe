# eqcheck job for one level: the RTL against the synthesized netlist, or that netlist against the placed one

lassign $argv kind top clocks resets threads
source flow/kit.tcl
set libs [concat [kit_libs SS $kit_layout_vts] [kit_macro_libs]]
proc quoted {items} { return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]" }

puts "input_paths:"
if {$kind eq "rtl"} {
  puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
  puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
} else {
  puts "  - \['in/synth.v', 'in/ref.v.boxes'\]"
  puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libs]"
if {$kind eq "rtl"} {
  puts "mode: replace"
  puts "golden_x: free"
  puts "coarse_cells: true"
  puts {hints: ['in/stages']}
} else {
  # Layout keeps every register and its name, so the registers pair one to
  # one. The glitch rule would stop at each scan input, a reader that the
  # synthesized netlist lacks, and is left out; scan_en holds them shut.
  puts "mode: reset"
  puts "registers: paired"
  puts "control_rule: off"
}
puts "clock: [quoted $clocks]"
# With two clocks the glitch rule can't be met; crossings are timed instead
if {[llength $clocks] > 1 && $kind eq "rtl"} { puts "control_rule: off" }
puts "reset: {[join [lmap reset $resets { string cat $reset ": 0" }] {, }]}"
puts "reset_cycles: 4"
puts "constants: {scan_en: 0}"
puts "ignored_cells: [quoted [list $kit_tap]]"
puts "budget_wall_s: 3600"
puts "threads: $threads"
puts "report_json: 'report.json'"
