name,figure,value
rme_tile,bench_map_period,5327
rme_tile,cell_area_um2,3469.53
rme_tile,core_area_um2,5101.83
rme_tile,die_area_um2,5421.43
rme_tile,excepted_endpoints,0
rme_tile,exceptions,2
rme_tile,hold_slack_ns,0.011924
rme_tile,period_ns,0.889
rme_tile,power_mw,11.6515
rme_tile,setup_slack_ns,0.029101
rme_tile,synth_cells,20740
rme_tile,timed_endpoints,16930
rme_tile,wire_length_um,130756
rme_top,bench_map_period,5327
rme_top,cell_area_um2,6468.91
rme_top,core_area_um2,173069
rme_top,die_area_um2,174897
rme_top,excepted_endpoints,1622
rme_top,exceptions,10
rme_top,hold_slack_ns,0.013628
rme_top,max_delays_ns,10.889
rme_top,period_ns,0.889
rme_top,power_mw,177.818
rme_top,setup_slack_ns,0.043896
rme_top,synth_cells,21724
rme_top,timed_endpoints,34624
rme_top,wire_length_um,752329
