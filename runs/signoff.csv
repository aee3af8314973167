name,figure,value
svd_node,bench_iteration_cycles,384
svd_node,bench_lanes,1
svd_node,bench_round_trip_cycles,568
svd_node,cell_area_um2,5730.48
svd_node,core_area_um2,19465
svd_node,die_area_um2,20273
svd_node,excepted_endpoints,0
svd_node,exceptions,4
svd_node,hold_slack_ns,0.006563
svd_node,period_ns,0.889
svd_node,power_mw,52.4637
svd_node,setup_slack_ns,0.020584
svd_node,synth_cells,36811
svd_node,timed_endpoints,25624
svd_node,wire_length_um,253970
svd_node_eco,bench_iteration_cycles,384
svd_node_eco,bench_lanes,1
svd_node_eco,bench_round_trip_cycles,568
svd_node_eco,bench_writeback_drift_lsb,9
svd_node_eco,cell_area_um2,5758.46
svd_node_eco,core_area_um2,19465
svd_node_eco,die_area_um2,20273
svd_node_eco,excepted_endpoints,0
svd_node_eco,exceptions,4
svd_node_eco,hold_slack_ns,0.006701
svd_node_eco,period_ns,0.889
svd_node_eco,power_mw,52.4897
svd_node_eco,setup_slack_ns,0.020287
svd_node_eco,synth_cells,36981
svd_node_eco,timed_endpoints,25624
svd_node_eco,wire_length_um,255795
svd_top,bench_iteration_cycles,384
svd_top,bench_lanes,1
svd_top,bench_round_trip_cycles,568
svd_top,cell_area_um2,7535.15
svd_top,core_area_um2,217230
svd_top,die_area_um2,219417
svd_top,excepted_endpoints,106
svd_top,exceptions,17
svd_top,hold_slack_ns,0.013699
svd_top,lane_cycles_per_iteration,384
svd_top,max_delays_ns,12.778
svd_top,period_ns,0.889
svd_top,power_mw,431.111
svd_top,round_trip_against_400_cycles,368
svd_top,setup_slack_ns,0.011479
svd_top,synth_cells,41299
svd_top,timed_endpoints,37827
svd_top,wire_length_um,300336
svd_top_eco,bench_iteration_cycles,384
svd_top_eco,bench_lanes,1
svd_top_eco,bench_round_trip_cycles,568
svd_top_eco,bench_writeback_drift_lsb,9
svd_top_eco,cell_area_um2,7546.78
svd_top_eco,core_area_um2,217230
svd_top_eco,die_area_um2,219417
svd_top_eco,excepted_endpoints,106
svd_top_eco,exceptions,17
svd_top_eco,hold_slack_ns,0.014369
svd_top_eco,lane_cycles_per_iteration,384
svd_top_eco,max_delays_ns,12.778
svd_top_eco,period_ns,0.889
svd_top_eco,power_mw,431.325
svd_top_eco,round_trip_against_400_cycles,368
svd_top_eco,setup_slack_ns,0.011592
svd_top_eco,synth_cells,41299
svd_top_eco,timed_endpoints,37827
svd_top_eco,wire_length_um,300474
