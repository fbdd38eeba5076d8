name,figure,value
ann_engine,bench_copy_pairs_per_kcycle,430.1
ann_engine,bench_cycles,31907
ann_engine,bench_merge_pairs_per_kcycle,500
ann_engine,bench_pairs_per_kcycle,500
ann_engine,bench_query_slots,16
ann_engine,cell_area_um2,17463.6
ann_engine,core_area_um2,148199
ann_engine,die_area_um2,148199
ann_engine,excepted_endpoints,907
ann_engine,exceptions,13
ann_engine,hold_slack_ns,0.006047
ann_engine,max_delays_ns,7.7407
ann_engine,period_ns,0.7407
ann_engine,power_mw,214.94
ann_engine,setup_slack_ns,0.025403
ann_engine,synth_cells,69632
ann_engine,throughput_ratio,1.25
ann_engine,timed_endpoints,106268
ann_engine,wire_length_um,1.78642e+06
ann_tile,bench_pass_cycles,128
ann_tile,cell_area_um2,7376.27
ann_tile,core_area_um2,13303.6
ann_tile,die_area_um2,13303.6
ann_tile,excepted_endpoints,0
ann_tile,exceptions,2
ann_tile,hold_slack_ns,0.003972
ann_tile,period_ns,0.7407
ann_tile,power_mw,31.7896
ann_tile,setup_slack_ns,0.000997
ann_tile,synth_cells,40723
ann_tile,timed_endpoints,51510
ann_tile,wire_length_um,194358
