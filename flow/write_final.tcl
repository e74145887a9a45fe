# The final database and netlist, the GDS, parasitics and reports, written
# by the last stage of a level: the final stage, or the ECO on the top

# Final database
save_stage 10_final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# GDS
set cell_layouts [lmap vt $kit_layout_vts { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
lappend cell_layouts {*}$block_layouts
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fake.*} \
  -blocks $block_names $build/final.gds

# Parasitics
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
read_spef $build/final.spef

# Reports
report_worst_slack -max > $build/reports/10_slack.txt
report_tns >> $build/reports/10_slack.txt
report_worst_slack -min >> $build/reports/10_slack.txt
report_tns -min >> $build/reports/10_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/10_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/10_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/10_electrical.txt
report_clock_skew > $build/reports/10_skew.txt
report_design_area > $build/reports/10_area.txt
report_cell_usage > $build/reports/10_cells.txt
