name,figure,value
frx,bench_acks_per_us_after_line_errors,67.7
frx,bench_acks_per_us_after_lost_replay,250
frx,bench_acks_per_us_after_stall,250
frx,bench_acks_per_us_before_lost_replay,250
frx,bench_acks_per_us_before_stall,250
frx,bench_cycles_per_flit,3.998
frx,bench_release_latency_cycles,16
frx,cell_area_um2,12834.6
frx,core_area_um2,40015.7
frx,die_area_um2,41872.1
frx,excepted_endpoints,5522
frx,exceptions,19
frx,hold_slack_ns,0.00795
frx,max_delays_ns,1.3889
frx,period_ns,0.8889
frx,power_mw,81.1245
frx,setup_slack_ns,0.054197
frx,synth_cells,55963
frx,timed_endpoints,158253
frx,wire_length_um,756992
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
