name,figure,value
sdm,bench_cycles,3347
sdm,bench_lanes,7
sdm,bench_symbols_per_cycle,28
sdm,cell_area_um2,5738.48
sdm,core_area_um2,57170
sdm,die_area_um2,58317
sdm,excepted_endpoints,176
sdm,exceptions,6
sdm,hold_slack_ns,0.00842
sdm,max_delays_ns,1
sdm,period_ns,1
sdm,power_mw,124.476
sdm,setup_slack_ns,0.017644
sdm,symbols_per_lane_cycle,4
sdm,synth_cells,28084
sdm,timed_endpoints,67015
sdm,wire_length_um,345759
sdm_partition,bench_cycles,3347
sdm_partition,bench_lanes,7
sdm_partition,bench_symbols_per_cycle,28
sdm_partition,cell_area_um2,3811.46
sdm_partition,core_area_um2,9284.08
sdm_partition,die_area_um2,9722.18
sdm_partition,excepted_endpoints,0
sdm_partition,exceptions,1
sdm_partition,hold_slack_ns,0.010018
sdm_partition,period_ns,1
sdm_partition,power_mw,23.3852
sdm_partition,setup_slack_ns,0.116256
sdm_partition,synth_cells,25015
sdm_partition,timed_endpoints,34685
sdm_partition,wire_length_um,123961
