name,figure,value
alloa_rtt,bench_tests_per_cycle,16
alloa_rtt,cell_area_um2,5461.3
alloa_rtt,core_area_um2,152343
alloa_rtt,die_area_um2,170639
alloa_rtt,excepted_endpoints,74
alloa_rtt,exceptions,4
alloa_rtt,hold_slack_ns,0.00832
alloa_rtt,period_ns,0.625
alloa_rtt,power_mw,367.427
alloa_rtt,setup_slack_ns,0.00211
alloa_rtt,synth_cells,19303
alloa_rtt,timed_endpoints,29342
alloa_rtt,wire_length_um,649472
rtt_tile,bench_tests_per_cycle,16
rtt_tile,cell_area_um2,9820.07
rtt_tile,core_area_um2,14282.7
rtt_tile,die_area_um2,14863.8
rtt_tile,excepted_endpoints,8
rtt_tile,exceptions,4
rtt_tile,hold_slack_ns,0.004901
rtt_tile,period_ns,0.625
rtt_tile,power_mw,33.0918
rtt_tile,setup_slack_ns,0.005354
rtt_tile,synth_cells,52616
rtt_tile,timed_endpoints,46020
rtt_tile,wire_length_um,294716
