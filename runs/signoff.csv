name,figure,value
rse_tile,bench_cycles,57663
rse_tile,bench_pairs_per_cycle,5.762
rse_tile,cell_area_um2,12204.9
rse_tile,core_area_um2,17215
rse_tile,die_area_um2,17791.9
rse_tile,excepted_endpoints,0
rse_tile,exceptions,2
rse_tile,hold_slack_ns,0.005688
rse_tile,period_ns,0.709
rse_tile,power_mw,40.5113
rse_tile,setup_slack_ns,0.023728
rse_tile,synth_cells,67807
rse_tile,timed_endpoints,65574
rse_tile,wire_length_um,312956
rse_top,bench_cycles,57663
rse_top,bench_pairs_per_cycle,5.762
rse_top,cell_area_um2,13147
rse_top,core_area_um2,393646
rse_top,die_area_um2,396417
rse_top,excepted_endpoints,8
rse_top,exceptions,10
rse_top,hold_slack_ns,0.007701
rse_top,max_delays_ns,12.127
rse_top,period_ns,0.709
rse_top,power_mw,647.393
rse_top,setup_slack_ns,0.044701
rse_top,synth_cells,61704
rse_top,timed_endpoints,76894
rse_top,wire_length_um,2.18981e+06
