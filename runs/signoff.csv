name,figure,value
prs_lane,bench_port_mpps,300.1
prs_lane,cell_area_um2,4718.41
prs_lane,core_area_um2,25847.4
prs_lane,die_area_um2,26684.9
prs_lane,excepted_endpoints,0
prs_lane,exceptions,2
prs_lane,hold_slack_ns,0.003657
prs_lane,period_ns,0.8333
prs_lane,power_mw,38.8046
prs_lane,setup_slack_ns,0.022274
prs_lane,synth_cells,25968
prs_lane,timed_endpoints,32944
prs_lane,wire_length_um,342659
prs_lane_eco,bench_port_mpps,299.5
prs_lane_eco,cell_area_um2,4718.88
prs_lane_eco,core_area_um2,25847.4
prs_lane_eco,die_area_um2,26684.9
prs_lane_eco,eco_cells_changed,6
prs_lane_eco,eco_cells_removed,1
prs_lane_eco,eco_cells_resized,0
prs_lane_eco,excepted_endpoints,0
prs_lane_eco,exceptions,2
prs_lane_eco,hold_slack_ns,0.003621
prs_lane_eco,period_ns,0.8333
prs_lane_eco,power_mw,38.7979
prs_lane_eco,setup_slack_ns,0.022274
prs_lane_eco,synth_cells,25966
prs_lane_eco,timed_endpoints,32946
prs_lane_eco,wire_length_um,342838
prs_merge,bench_port_mpps,300.1
prs_merge,cell_area_um2,6424.27
prs_merge,core_area_um2,12478.5
prs_merge,die_area_um2,13056.7
prs_merge,excepted_endpoints,0
prs_merge,exceptions,2
prs_merge,hold_slack_ns,0.00456
prs_merge,period_ns,0.8333
prs_merge,power_mw,4.88182
prs_merge,setup_slack_ns,0.033752
prs_merge,synth_cells,26016
prs_merge,timed_endpoints,48646
prs_merge,wire_length_um,401668
prs_merge_eco,bench_port_mpps,299.5
prs_merge_eco,cell_area_um2,6432.38
prs_merge_eco,core_area_um2,12478.5
prs_merge_eco,die_area_um2,13056.7
prs_merge_eco,eco_cells_changed,84
prs_merge_eco,eco_cells_removed,0
prs_merge_eco,eco_cells_resized,26
prs_merge_eco,excepted_endpoints,0
prs_merge_eco,exceptions,2
prs_merge_eco,hold_slack_ns,0.004548
prs_merge_eco,period_ns,0.8333
prs_merge_eco,power_mw,4.82194
prs_merge_eco,setup_slack_ns,0.034103
prs_merge_eco,synth_cells,26115
prs_merge_eco,timed_endpoints,48646
prs_merge_eco,wire_length_um,402465
prs_top,bench_port_mpps,300.1
prs_top,cell_area_um2,1847.08
prs_top,core_area_um2,154677
prs_top,die_area_um2,156416
prs_top,excepted_endpoints,1180
prs_top,exceptions,8
prs_top,hold_slack_ns,0.009994
prs_top,max_delays_ns,10.8333
prs_top,period_ns,0.8333
prs_top,power_mw,161.338
prs_top,setup_slack_ns,0.038508
prs_top,synth_cells,6254
prs_top,timed_endpoints,21853
prs_top,wire_length_um,396187
prs_top_eco,bench_port_mpps,299.5
prs_top_eco,cell_area_um2,1847.08
prs_top_eco,core_area_um2,154677
prs_top_eco,die_area_um2,156416
prs_top_eco,excepted_endpoints,1180
prs_top_eco,exceptions,8
prs_top_eco,hold_slack_ns,0.009994
prs_top_eco,max_delays_ns,10.8333
prs_top_eco,period_ns,0.8333
prs_top_eco,power_mw,161.237
prs_top_eco,setup_slack_ns,0.038508
prs_top_eco,synth_cells,6254
prs_top_eco,timed_endpoints,21853
prs_top_eco,wire_length_um,396187
