name,figure,value
qrt,bench_engines,6
qrt,bench_msg_cycles,7.11
qrt,bench_rank_latency,56
qrt,cell_area_um2,17249.3
qrt,core_area_um2,53376.8
qrt,die_area_um2,55434.3
qrt,engine_cycles_per_message,42.66
qrt,excepted_endpoints,216
qrt,exceptions,11
qrt,hold_slack_ns,0.0103
qrt,max_delays_ns,1
qrt,period_ns,1.111
qrt,power_mw,75.8437
qrt,setup_slack_ns,-0.014862
qrt,synth_cells,116114
qrt,timed_endpoints,68613
qrt,wire_length_um,1.04085e+06
