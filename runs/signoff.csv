name,figure,value
tva_tile,cell_area_um2,5455.21
tva_tile,core_area_um2,8650.81
tva_tile,die_area_um2,8836.21
tva_tile,excepted_endpoints,0
tva_tile,exceptions,1
tva_tile,hold_slack_ns,0.003686
tva_tile,period_ns,0.943
tva_tile,power_mw,5.07246
tva_tile,setup_slack_ns,0.041325
tva_tile,synth_cells,28931
tva_tile,timed_endpoints,34061
tva_tile,wire_length_um,227746
tva_top,bench_cycles_per_tree,525
tva_top,bench_cycles_per_tree_random,481
tva_top,bench_cycles_per_tree_ready_alternate,534
tva_top,bench_cycles_per_tree_ready_comb,526
tva_top,bench_cycles_per_tree_ready_random,560
tva_top,bench_cycles_per_tree_slots_0,1331
tva_top,bench_cycles_per_tree_slots_8,1331
tva_top,cell_area_um2,11848.2
tva_top,core_area_um2,221503
tva_top,die_area_um2,227738
tva_top,excepted_endpoints,52
tva_top,exceptions,7
tva_top,hold_slack_ns,0.000945
tva_top,max_delays_ns,5.943
tva_top,period_ns,0.943
tva_top,power_mw,191.396
tva_top,setup_slack_ns,0.006554
tva_top,synth_cells,60621
tva_top,timed_endpoints,91345
tva_top,wire_length_um,1.95265e+06
