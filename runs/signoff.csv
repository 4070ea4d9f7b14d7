name,figure,value
qrt,bench_engines,6
qrt,bench_msg_cycles,7.1
qrt,bench_rank_latency,56
qrt,cell_area_um2,17481.2
qrt,core_area_um2,53376.8
qrt,die_area_um2,55434.3
qrt,engine_cycles_per_message,42.6
qrt,excepted_endpoints,216
qrt,exceptions,11
qrt,hold_slack_ns,0.010515
qrt,max_delays_ns,1
qrt,period_ns,1.111
qrt,power_mw,76.2454
qrt,setup_slack_ns,0.004515
qrt,synth_cells,114823
qrt,timed_endpoints,69309
qrt,wire_length_um,1.06626e+06
qrt_b0,bench_engines,6
qrt_b0,bench_msg_cycles,7.1
qrt_b0,bench_rank_latency,56
qrt_b0,cell_area_um2,17633
qrt_b0,core_area_um2,53376.8
qrt_b0,die_area_um2,55434.3
qrt_b0,engine_cycles_per_message,42.6
qrt_b0,excepted_endpoints,216
qrt_b0,exceptions,11
qrt_b0,hold_slack_ns,0.005001
qrt_b0,max_delays_ns,1
qrt_b0,period_ns,1.111
qrt_b0,power_mw,76.3156
qrt_b0,setup_slack_ns,-0.066412
qrt_b0,synth_cells,114823
qrt_b0,timed_endpoints,69309
qrt_b0,wire_length_um,1.07031e+06
