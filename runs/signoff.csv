name,figure,value
chicory,bench_drops_per_cycle,4
chicory,bench_lanes,4
chicory,bench_slot_cycles,128
chicory,bench_tick_cycles,7
chicory,bench_tol_drops_per_cycle,1.169
chicory,bench_virus_from_ns,366264
chicory,bench_virus_to_ns,483864
chicory,cell_area_um2,883399
chicory,core_area_um2,3.60415e+06
chicory,die_area_um2,7.29e+06
chicory,excepted_endpoints,922
chicory,exceptions,22
chicory,hold_slack_ns,0.056093
chicory,max_delays_ns,42
chicory,peak_drops_per_lane,1
chicory,period_ns,7.518
chicory,power_mw,130.941
chicory,setup_slack_ns,0.640757
chicory,synth_cells,34464
chicory,timed_endpoints,73114
chicory,wire_length_um,3.29404e+06
