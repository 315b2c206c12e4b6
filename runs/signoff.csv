name,figure,value
rse_tile,bench_cycles,57663
rse_tile,bench_pairs_per_cycle,5.762
rse_tile,cell_area_um2,9884.37
rse_tile,core_area_um2,13559.7
rse_tile,die_area_um2,14074.7
rse_tile,excepted_endpoints,0
rse_tile,exceptions,2
rse_tile,hold_slack_ns,0.004961
rse_tile,period_ns,0.709
rse_tile,power_mw,9.77329
rse_tile,setup_slack_ns,0.02397
rse_tile,synth_cells,54387
rse_tile,timed_endpoints,50926
rse_tile,wire_length_um,276566
rse_top,bench_cycles,57663
rse_top,bench_pairs_per_cycle,5.762
rse_top,cell_area_um2,13117.6
rse_top,core_area_um2,301083
rse_top,die_area_um2,303507
rse_top,excepted_endpoints,8
rse_top,exceptions,10
rse_top,hold_slack_ns,0.009131
rse_top,max_delays_ns,12.127
rse_top,period_ns,0.709
rse_top,power_mw,278.315
rse_top,setup_slack_ns,0.038156
rse_top,synth_cells,61733
rse_top,timed_endpoints,76894
rse_top,wire_length_um,2.11606e+06
