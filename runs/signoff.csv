name,figure,value
rtt_tile,bench_tests_per_cycle,15.964
rtt_tile,cell_area_um2,9735.81
rtt_tile,core_area_um2,14282.7
rtt_tile,die_area_um2,14863.8
rtt_tile,excepted_endpoints,8
rtt_tile,exceptions,4
rtt_tile,hold_slack_ns,0.007829
rtt_tile,period_ns,0.68
rtt_tile,power_mw,47.2601
rtt_tile,setup_slack_ns,0.014081
rtt_tile,synth_cells,52234
rtt_tile,timed_endpoints,46010
rtt_tile,wire_length_um,281673
