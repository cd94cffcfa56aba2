name,figure,value
rme_tile,bench_map_period,5327
rme_tile,cell_area_um2,3488.94
rme_tile,core_area_um2,5087.62
rme_tile,die_area_um2,5406.98
rme_tile,excepted_endpoints,0
rme_tile,exceptions,1
rme_tile,hold_slack_ns,0.011905
rme_tile,period_ns,0.889
rme_tile,power_mw,11.0118
rme_tile,setup_slack_ns,0.028667
rme_tile,synth_cells,20549
rme_tile,timed_endpoints,21259
rme_tile,wire_length_um,133862
rme_top,bench_map_period,5327
rme_top,cell_area_um2,5264.31
rme_top,core_area_um2,173582
rme_top,die_area_um2,175413
rme_top,excepted_endpoints,1816
rme_top,exceptions,9
rme_top,hold_slack_ns,0.011244
rme_top,max_delays_ns,10.889
rme_top,period_ns,0.889
rme_top,power_mw,146.791
rme_top,setup_slack_ns,0.025686
rme_top,synth_cells,22762
rme_top,timed_endpoints,43133
rme_top,wire_length_um,692942
