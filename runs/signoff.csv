name,figure,value
morioka_irt,bench_decision_cycles,4
morioka_irt,bench_window_latency_cycles,1
morioka_irt,cell_area_um2,1.18211e+06
morioka_irt,core_area_um2,3.95588e+06
morioka_irt,die_area_um2,7.70618e+06
morioka_irt,excepted_endpoints,7629
morioka_irt,exceptions,21
morioka_irt,hold_slack_ns,0.121119
morioka_irt,max_delays_ns,62.5
morioka_irt,period_ns,7.5
morioka_irt,power_mw,84.8653
morioka_irt,setup_slack_ns,0.847595
morioka_irt,synth_cells,54957
morioka_irt,timed_endpoints,120549
morioka_irt,wire_length_um,5.12221e+06
