name,figure,value
qrt,bench_engines,6
qrt,bench_msg_cycles,7.15
qrt,bench_rank_latency,56
qrt,cell_area_um2,17173.2
qrt,core_area_um2,53376.8
qrt,die_area_um2,55434.3
qrt,engine_cycles_per_message,42.9
qrt,excepted_endpoints,220
qrt,exceptions,9
qrt,hold_slack_ns,-0.060191
qrt,max_delays_ns,1
qrt,period_ns,1.111
qrt,power_mw,76.4012
qrt,setup_slack_ns,-3.7638
qrt,synth_cells,113871
qrt,timed_endpoints,68324
qrt,wire_length_um,1.0244e+06
