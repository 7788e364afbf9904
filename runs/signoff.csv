name,figure,value
chicory,bench_drops_per_cycle,4
chicory,bench_lanes,4
chicory,bench_slot_cycles,128
chicory,bench_tick_cycles,7
chicory,bench_tol_drops_per_cycle,1.169
chicory,bench_virus_from_ns,366264
chicory,bench_virus_to_ns,483864
chicory,cell_area_um2,890101
chicory,core_area_um2,3.53128e+06
chicory,die_area_um2,7.1824e+06
chicory,excepted_endpoints,1004
chicory,exceptions,20
chicory,hold_slack_ns,0.051915
chicory,max_delays_ns,32
chicory,peak_drops_per_lane,1
chicory,period_ns,7.518
chicory,power_mw,115.56
chicory,setup_slack_ns,0.369579
chicory,synth_cells,30011
chicory,timed_endpoints,74551
chicory,wire_length_um,3.44496e+06
chicory_150,bench_drops_per_cycle,4
chicory_150,bench_lanes,4
chicory_150,bench_slot_cycles,128
chicory_150,bench_tick_cycles,7
chicory_150,bench_tol_drops_per_cycle,1.175
chicory_150,bench_virus_from_ns,361784
chicory_150,bench_virus_to_ns,466784
chicory_150,cell_area_um2,897036
chicory_150,core_area_um2,3.53128e+06
chicory_150,die_area_um2,7.1824e+06
chicory_150,excepted_endpoints,916
chicory_150,exceptions,20
chicory_150,hold_slack_ns,0.072935
chicory_150,max_delays_ns,31.1
chicory_150,peak_drops_per_lane,1
chicory_150,period_ns,6.666
chicory_150,power_mw,128.966
chicory_150,setup_slack_ns,0.317641
chicory_150,synth_cells,29861
chicory_150,timed_endpoints,74551
chicory_150,wire_length_um,3.48315e+06
chicory_150_21,bench_drops_per_cycle,4
chicory_150_21,bench_lanes,4
chicory_150_21,bench_slot_cycles,128
chicory_150_21,bench_tick_cycles,7
chicory_150_21,bench_tol_drops_per_cycle,1.175
chicory_150_21,bench_virus_from_ns,361784
chicory_150_21,bench_virus_to_ns,466784
chicory_150_21,cell_area_um2,908633
chicory_150_21,core_area_um2,3.60415e+06
chicory_150_21,die_area_um2,7.29e+06
chicory_150_21,excepted_endpoints,900
chicory_150_21,exceptions,22
chicory_150_21,hold_slack_ns,0.063122
chicory_150_21,max_delays_ns,41.1
chicory_150_21,peak_drops_per_lane,1
chicory_150_21,period_ns,6.666
chicory_150_21,power_mw,148.253
chicory_150_21,setup_slack_ns,0.310199
chicory_150_21,synth_cells,34630
chicory_150_21,timed_endpoints,73252
chicory_150_21,wire_length_um,3.47791e+06
chicory_150_eco,bench_drops_per_cycle,4
chicory_150_eco,bench_lanes,4
chicory_150_eco,bench_slot_cycles,128
chicory_150_eco,bench_tick_cycles,7
chicory_150_eco,bench_tol_drops_per_cycle,1.175
chicory_150_eco,bench_virus_from_ns,361784
chicory_150_eco,bench_virus_to_ns,466784
chicory_150_eco,cell_area_um2,897036
chicory_150_eco,core_area_um2,3.53128e+06
chicory_150_eco,die_area_um2,7.1824e+06
chicory_150_eco,excepted_endpoints,916
chicory_150_eco,exceptions,20
chicory_150_eco,hold_slack_ns,0.070665
chicory_150_eco,max_delays_ns,31.1
chicory_150_eco,peak_drops_per_lane,1
chicory_150_eco,period_ns,6.666
chicory_150_eco,power_mw,129.057
chicory_150_eco,setup_slack_ns,0.312758
chicory_150_eco,synth_cells,29861
chicory_150_eco,timed_endpoints,74551
chicory_150_eco,wire_length_um,3.48315e+06
chicory_21,bench_drops_per_cycle,4
chicory_21,bench_lanes,4
chicory_21,bench_slot_cycles,128
chicory_21,bench_tick_cycles,7
chicory_21,bench_tol_drops_per_cycle,1.169
chicory_21,bench_virus_from_ns,366264
chicory_21,bench_virus_to_ns,483864
chicory_21,cell_area_um2,905077
chicory_21,core_area_um2,3.60415e+06
chicory_21,die_area_um2,7.29e+06
chicory_21,excepted_endpoints,914
chicory_21,exceptions,22
chicory_21,hold_slack_ns,0.055404
chicory_21,max_delays_ns,42
chicory_21,peak_drops_per_lane,1
chicory_21,period_ns,7.518
chicory_21,power_mw,131.736
chicory_21,setup_slack_ns,1.22949
chicory_21,synth_cells,34568
chicory_21,timed_endpoints,73250
chicory_21,wire_length_um,3.37788e+06
chicory_eco,bench_drops_per_cycle,4
chicory_eco,bench_lanes,4
chicory_eco,bench_slot_cycles,128
chicory_eco,bench_tick_cycles,7
chicory_eco,bench_tol_drops_per_cycle,1.169
chicory_eco,bench_virus_from_ns,366264
chicory_eco,bench_virus_to_ns,483864
chicory_eco,cell_area_um2,890101
chicory_eco,core_area_um2,3.53128e+06
chicory_eco,die_area_um2,7.1824e+06
chicory_eco,excepted_endpoints,1004
chicory_eco,exceptions,20
chicory_eco,hold_slack_ns,0.052675
chicory_eco,max_delays_ns,32
chicory_eco,peak_drops_per_lane,1
chicory_eco,period_ns,7.518
chicory_eco,power_mw,115.64
chicory_eco,setup_slack_ns,0.360673
chicory_eco,synth_cells,30011
chicory_eco,timed_endpoints,74551
chicory_eco,wire_length_um,3.44496e+06
