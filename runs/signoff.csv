name,figure,value
frx,bench_cycles_per_flit,3.998
frx,bench_release_latency_cycles,16
frx,cell_area_um2,12796.9
frx,core_area_um2,40015.7
frx,die_area_um2,41872.1
frx,excepted_endpoints,5454
frx,exceptions,19
frx,hold_slack_ns,0.007774
frx,max_delays_ns,0.8889
frx,period_ns,0.8889
frx,power_mw,79.9289
frx,setup_slack_ns,0.067468
frx,synth_cells,55471
frx,timed_endpoints,119912
frx,wire_length_um,752139
