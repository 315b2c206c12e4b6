name,figure,value
rse_tile,bench_cycles,57663
rse_tile,bench_pairs_per_cycle,5.762
rse_tile,cell_area_um2,9983.31
rse_tile,core_area_um2,13659.2
rse_tile,die_area_um2,14173.6
rse_tile,excepted_endpoints,0
rse_tile,exceptions,2
rse_tile,hold_slack_ns,0.005636
rse_tile,period_ns,0.709
rse_tile,power_mw,33.8532
rse_tile,setup_slack_ns,0.024281
rse_tile,synth_cells,55211
rse_tile,timed_endpoints,50746
rse_tile,wire_length_um,289461
rse_top,bench_cycles,57663
rse_top,bench_pairs_per_cycle,5.762
rse_top,cell_area_um2,12967
rse_top,core_area_um2,320249
rse_top,die_area_um2,322749
rse_top,excepted_endpoints,8
rse_top,exceptions,10
rse_top,hold_slack_ns,0.009114
rse_top,max_delays_ns,12.127
rse_top,period_ns,0.709
rse_top,power_mw,566.108
rse_top,setup_slack_ns,0.042429
rse_top,synth_cells,61665
rse_top,timed_endpoints,76894
rse_top,wire_length_um,2.08593e+06
