# Synthesis of one level with gatesyn

source flow/kit.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries, memories last since the first sets the units
read_liberty {*}[kit_libs SS]
read_liberty {*}[kit_macro_libs]
set_dont_use $kit_dont_use
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}[kit_macro_lefs]
source $platform/setRC.tcl
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# Registers as written
# signoff's rtl check pairs registers by name and can't follow merged or
# constant ones, so every register of the RTL keeps a flop of its own.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# Bits of unpacked arrays take the names that slang gives them (-arrays bits),
# which the rtl check reads the RTL with. By element, the tester's arrays of
# several dimensions found no partner there.
set rtl_options {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl -top $top -arrays bits {*}$rtl_options {*}$::env(SYNTH_FILES)

# Constraints, with scan_en free as in layout
set ::scan_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay, also those that no enable ever closes
link_design
set_dont_touch [get_cells -quiet *u_icg]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/netlist.v
