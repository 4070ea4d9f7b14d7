name,figure,value
qrt,bench_engines,6
qrt,bench_msg_cycles,7.15
qrt,bench_rank_latency,56
qrt,cell_area_um2,17434
qrt,core_area_um2,53376.8
qrt,die_area_um2,55434.3
qrt,engine_cycles_per_message,42.9
qrt,excepted_endpoints,216
qrt,exceptions,10
qrt,hold_slack_ns,-0.010824
qrt,max_delays_ns,1
qrt,period_ns,1.111
qrt,power_mw,76.4595
qrt,setup_slack_ns,-0.006249
qrt,synth_cells,114617
qrt,timed_endpoints,67672
qrt,wire_length_um,1.05762e+06
