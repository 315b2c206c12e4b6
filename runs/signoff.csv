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
