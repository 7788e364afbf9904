name,figure,value
chicory,bench_drops_per_cycle,8
chicory,bench_lanes,8
chicory,bench_slot_cycles,128
chicory,bench_tick_cycles,7
chicory,bench_virus_from_ns,319784
chicory,bench_virus_to_ns,690784
chicory,cell_area_um2,990860
chicory,core_area_um2,3.79466e+06
chicory,die_area_um2,7.5625e+06
chicory,excepted_endpoints,38644
chicory,exceptions,21
chicory,hold_slack_ns,0.018917
chicory,max_delays_ns,42
chicory,peak_drops_per_lane,1
chicory,period_ns,7.518
chicory,power_mw,114.239
chicory,setup_slack_ns,0.090802
chicory,synth_cells,39535
chicory,timed_endpoints,90076
chicory,wire_length_um,3.64315e+06
