name,figure,value
ann_tile,bench_pass_cycles,128
ann_tile,cell_area_um2,7115.48
ann_tile,core_area_um2,13303.6
ann_tile,die_area_um2,13303.6
ann_tile,excepted_endpoints,0
ann_tile,exceptions,1
ann_tile,hold_slack_ns,0.00266
ann_tile,period_ns,0.7407
ann_tile,power_mw,40.2774
ann_tile,setup_slack_ns,0.002898
ann_tile,synth_cells,40453
ann_tile,timed_endpoints,41102
ann_tile,wire_length_um,185852
