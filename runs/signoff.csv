name,figure,value
rse_tile,bench_cycles,57663
rse_tile,bench_pairs_per_cycle,5.762
rse_tile,cell_area_um2,10018.3
rse_tile,core_area_um2,13559.7
rse_tile,die_area_um2,14074.7
rse_tile,excepted_endpoints,0
rse_tile,exceptions,2
rse_tile,hold_slack_ns,0.005148
rse_tile,period_ns,0.709
rse_tile,power_mw,9.46149
rse_tile,setup_slack_ns,0.023437
rse_tile,synth_cells,54528
rse_tile,timed_endpoints,50926
rse_tile,wire_length_um,285912
rse_top,bench_cycles,57663
rse_top,bench_pairs_per_cycle,5.762
rse_top,cell_area_um2,13134.6
rse_top,core_area_um2,301083
rse_top,die_area_um2,303507
rse_top,excepted_endpoints,8
rse_top,exceptions,10
rse_top,hold_slack_ns,0.009432
rse_top,max_delays_ns,12.127
rse_top,period_ns,0.709
rse_top,power_mw,274.755
rse_top,setup_slack_ns,0.031568
rse_top,synth_cells,61683
rse_top,timed_endpoints,76906
rse_top,wire_length_um,2.13716e+06
