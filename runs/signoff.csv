name,figure,value
prs_lane,bench_port_mpps,300.1
prs_lane,cell_area_um2,4734.65
prs_lane,core_area_um2,25847.4
prs_lane,die_area_um2,26684.9
prs_lane,excepted_endpoints,0
prs_lane,exceptions,2
prs_lane,hold_slack_ns,0.007885
prs_lane,period_ns,0.8333
prs_lane,power_mw,86.3637
prs_lane,setup_slack_ns,0.050431
prs_lane,synth_cells,25968
prs_lane,timed_endpoints,32944
prs_lane,wire_length_um,343140
prs_lane5,bench_port_mpps,300.1
prs_lane5,cell_area_um2,4909.48
prs_lane5,core_area_um2,27416.4
prs_lane5,die_area_um2,28276.7
prs_lane5,excepted_endpoints,0
prs_lane5,exceptions,2
prs_lane5,hold_slack_ns,0.002918
prs_lane5,period_ns,0.8333
prs_lane5,power_mw,91.0391
prs_lane5,setup_slack_ns,0.042395
prs_lane5,synth_cells,26930
prs_lane5,timed_endpoints,34674
prs_lane5,wire_length_um,355344
prs_lane5_eco,bench_port_mpps,299.5
prs_lane5_eco,cell_area_um2,4909.95
prs_lane5_eco,core_area_um2,27416.4
prs_lane5_eco,die_area_um2,28276.7
prs_lane5_eco,eco_cells_changed,6
prs_lane5_eco,eco_cells_removed,1
prs_lane5_eco,eco_cells_resized,0
prs_lane5_eco,excepted_endpoints,0
prs_lane5_eco,exceptions,2
prs_lane5_eco,hold_slack_ns,0.003189
prs_lane5_eco,period_ns,0.8333
prs_lane5_eco,power_mw,91.0246
prs_lane5_eco,setup_slack_ns,0.039443
prs_lane5_eco,synth_cells,26970
prs_lane5_eco,timed_endpoints,34676
prs_lane5_eco,wire_length_um,355525
prs_lane_eco,bench_port_mpps,299.5
prs_lane_eco,cell_area_um2,4735.12
prs_lane_eco,core_area_um2,25847.4
prs_lane_eco,die_area_um2,26684.9
prs_lane_eco,eco_cells_changed,6
prs_lane_eco,eco_cells_removed,1
prs_lane_eco,eco_cells_resized,0
prs_lane_eco,excepted_endpoints,0
prs_lane_eco,exceptions,2
prs_lane_eco,hold_slack_ns,0.007885
prs_lane_eco,period_ns,0.8333
prs_lane_eco,power_mw,86.3446
prs_lane_eco,setup_slack_ns,0.050403
prs_lane_eco,synth_cells,25966
prs_lane_eco,timed_endpoints,32946
prs_lane_eco,wire_length_um,343319
prs_merge,bench_port_mpps,300.1
prs_merge,cell_area_um2,6373.41
prs_merge,core_area_um2,12478.5
prs_merge,die_area_um2,13056.7
prs_merge,excepted_endpoints,0
prs_merge,exceptions,2
prs_merge,hold_slack_ns,0.003963
prs_merge,period_ns,0.8333
prs_merge,power_mw,13.3343
prs_merge,setup_slack_ns,0.033184
prs_merge,synth_cells,26016
prs_merge,timed_endpoints,48646
prs_merge,wire_length_um,401531
prs_merge_eco,bench_port_mpps,299.5
prs_merge_eco,cell_area_um2,6381.52
prs_merge_eco,core_area_um2,12478.5
prs_merge_eco,die_area_um2,13056.7
prs_merge_eco,eco_cells_changed,84
prs_merge_eco,eco_cells_removed,0
prs_merge_eco,eco_cells_resized,24
prs_merge_eco,excepted_endpoints,0
prs_merge_eco,exceptions,2
prs_merge_eco,hold_slack_ns,0.003962
prs_merge_eco,period_ns,0.8333
prs_merge_eco,power_mw,13.1461
prs_merge_eco,setup_slack_ns,0.033546
prs_merge_eco,synth_cells,26115
prs_merge_eco,timed_endpoints,48646
prs_merge_eco,wire_length_um,402333
prs_top,bench_port_mpps,300.1
prs_top,cell_area_um2,1817.91
prs_top,core_area_um2,154677
prs_top,die_area_um2,156416
prs_top,excepted_endpoints,1180
prs_top,exceptions,8
prs_top,hold_slack_ns,0.009071
prs_top,max_delays_ns,10.8333
prs_top,period_ns,0.8333
prs_top,power_mw,361.325
prs_top,setup_slack_ns,0.076504
prs_top,synth_cells,6254
prs_top,timed_endpoints,21853
prs_top,wire_length_um,407397
prs_top5,bench_port_mpps,300.1
prs_top5,cell_area_um2,1855.35
prs_top5,core_area_um2,162072
prs_top5,die_area_um2,163852
prs_top5,excepted_endpoints,1180
prs_top5,exceptions,8
prs_top5,hold_slack_ns,0.00874
prs_top5,max_delays_ns,10.8333
prs_top5,period_ns,0.8333
prs_top5,power_mw,380.179
prs_top5,setup_slack_ns,0.044174
prs_top5,synth_cells,6252
prs_top5,timed_endpoints,21853
prs_top5,wire_length_um,410372
prs_top5_eco,bench_port_mpps,299.5
prs_top5_eco,cell_area_um2,1855.35
prs_top5_eco,core_area_um2,162072
prs_top5_eco,die_area_um2,163852
prs_top5_eco,excepted_endpoints,1180
prs_top5_eco,exceptions,8
prs_top5_eco,hold_slack_ns,0.00874
prs_top5_eco,max_delays_ns,10.8333
prs_top5_eco,period_ns,0.8333
prs_top5_eco,power_mw,379.904
prs_top5_eco,setup_slack_ns,0.044174
prs_top5_eco,synth_cells,6252
prs_top5_eco,timed_endpoints,21853
prs_top5_eco,wire_length_um,410372
prs_top_eco,bench_port_mpps,299.5
prs_top_eco,cell_area_um2,1817.91
prs_top_eco,core_area_um2,154677
prs_top_eco,die_area_um2,156416
prs_top_eco,excepted_endpoints,1180
prs_top_eco,exceptions,8
prs_top_eco,hold_slack_ns,0.009071
prs_top_eco,max_delays_ns,10.8333
prs_top_eco,period_ns,0.8333
prs_top_eco,power_mw,361.016
prs_top_eco,setup_slack_ns,0.076504
prs_top_eco,synth_cells,6254
prs_top_eco,timed_endpoints,21853
prs_top_eco,wire_length_um,407397
