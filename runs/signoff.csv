name,figure,value
morioka_irt,bench_decision_cycles,4
morioka_irt,bench_decision_cycles_6ns,4
morioka_irt,bench_decision_cycles_8ns,4
morioka_irt,bench_nonirt_margin_ns_6ns,402
morioka_irt,bench_nonirt_margin_ns_8ns,107
morioka_irt,bench_window_latency_cycles,1
morioka_irt,bench_window_latency_cycles_6ns,1
morioka_irt,bench_window_latency_cycles_8ns,1
morioka_irt,cell_area_um2,1.18897e+06
morioka_irt,core_area_um2,3.95588e+06
morioka_irt,die_area_um2,7.70618e+06
morioka_irt,excepted_endpoints,7650
morioka_irt,exceptions,21
morioka_irt,hold_slack_ns,0.108291
morioka_irt,max_delays_ns,58
morioka_irt,period_ns,6
morioka_irt,power_mw,102.376
morioka_irt,setup_slack_ns,0.180905
morioka_irt,synth_cells,54019
morioka_irt,timed_endpoints,120660
morioka_irt,wire_length_um,5.3084e+06
morioka_irt_eco,bench_decision_cycles,4
morioka_irt_eco,bench_decision_cycles_6ns,4
morioka_irt_eco,bench_decision_cycles_8ns,4
morioka_irt_eco,bench_nonirt_margin_ns_6ns,402
morioka_irt_eco,bench_nonirt_margin_ns_8ns,107
morioka_irt_eco,bench_sync_out_cycles,10
morioka_irt_eco,bench_window_latency_cycles,1
morioka_irt_eco,bench_window_latency_cycles_6ns,1
morioka_irt_eco,bench_window_latency_cycles_8ns,1
morioka_irt_eco,cell_area_um2,1.18897e+06
morioka_irt_eco,core_area_um2,3.95588e+06
morioka_irt_eco,die_area_um2,7.70618e+06
morioka_irt_eco,excepted_endpoints,7650
morioka_irt_eco,exceptions,21
morioka_irt_eco,hold_slack_ns,0.108291
morioka_irt_eco,max_delays_ns,58
morioka_irt_eco,period_ns,6
morioka_irt_eco,power_mw,102.388
morioka_irt_eco,setup_slack_ns,0.180906
morioka_irt_eco,synth_cells,53623
morioka_irt_eco,timed_endpoints,120667
morioka_irt_eco,wire_length_um,5.31019e+06
