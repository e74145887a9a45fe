# rtt_tile, scan shift mode (times in ps, loads in fF)

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port on the shift clock, with the functional budgets
set_input_delay {*}$outside -max 470 [get_ports {bc_* rl_*}]
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -max 340 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 30 [get_ports {bc_* rl_*}]
set_output_delay {*}$outside -max 480 [get_ports {refuse_* room res_valid res_end res_data* stat_*}]
set_output_delay {*}$outside -max 340 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [all_outputs]
