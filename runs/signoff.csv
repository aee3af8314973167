name,figure,value
svd_node,bench_iteration_cycles,384
svd_node,bench_lanes,1
svd_node,bench_round_trip_cycles,568
svd_node,cell_area_um2,5721.86
svd_node,core_area_um2,20063.5
svd_node,die_area_um2,20963.1
svd_node,excepted_endpoints,0
svd_node,exceptions,4
svd_node,hold_slack_ns,0.006172
svd_node,period_ns,0.889
svd_node,power_mw,52.7043
svd_node,setup_slack_ns,0.018035
svd_node,synth_cells,36835
svd_node,timed_endpoints,25564
svd_node,wire_length_um,265845
