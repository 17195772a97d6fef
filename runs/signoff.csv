name,figure,value
frx,bench_cycles_per_flit,3.998
frx,bench_release_latency_cycles,16
frx,cell_area_um2,12824.8
frx,core_area_um2,40015.7
frx,die_area_um2,41872.1
frx,excepted_endpoints,5483
frx,exceptions,18
frx,hold_slack_ns,0.007726
frx,max_delays_ns,0.8889
frx,period_ns,0.8889
frx,power_mw,79.3026
frx,setup_slack_ns,0.058729
frx,synth_cells,55702
frx,timed_endpoints,158105
frx,wire_length_um,749276
frx_eco,bench_cycles_per_flit,3.998
frx_eco,bench_release_latency_cycles,16
frx_eco,cell_area_um2,12796.9
frx_eco,core_area_um2,40015.7
frx_eco,die_area_um2,41872.1
frx_eco,excepted_endpoints,5456
frx_eco,exceptions,19
frx_eco,hold_slack_ns,0.007774
frx_eco,max_delays_ns,0.8889
frx_eco,period_ns,0.8889
frx_eco,power_mw,79.9291
frx_eco,setup_slack_ns,0.067468
frx_eco,synth_cells,55480
frx_eco,timed_endpoints,119912
frx_eco,wire_length_um,752352
