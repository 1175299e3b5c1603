name,figure,value
morioka_irt,bench_decision_cycles,7
morioka_irt,bench_decision_cycles_6ns,7
morioka_irt,bench_decision_cycles_8ns,7
morioka_irt,bench_nonirt_margin_ns_6ns,402
morioka_irt,bench_nonirt_margin_ns_8ns,107
morioka_irt,bench_sync_out_cycles,10
morioka_irt,bench_window_latency_cycles,1
morioka_irt,bench_window_latency_cycles_6ns,5
morioka_irt,bench_window_latency_cycles_8ns,1
morioka_irt,cell_area_um2,1.30198e+06
morioka_irt,core_area_um2,3.95588e+06
morioka_irt,core_power_mw,33.9707
morioka_irt,die_area_um2,7.70618e+06
morioka_irt,excepted_endpoints,6799
morioka_irt,exceptions,21
morioka_irt,hold_slack_ns,0.105621
morioka_irt,max_delays_ns,58
morioka_irt,period_ns,6
morioka_irt,power_mw,36.7369
morioka_irt,setup_slack_ns,0.108238
morioka_irt,synth_cells,53128
morioka_irt,timed_endpoints,128564
morioka_irt,wire_length_um,5.78397e+06
