name,figure,value
teesta_fpf,bench_frame_cycles,307868
teesta_fpf,bench_lanes,1
teesta_fpf,bench_latency_max,26
teesta_fpf,cell_area_um2,13083.4
teesta_fpf,core_area_um2,35495.5
teesta_fpf,die_area_um2,37156
teesta_fpf,die_aspect,1.29236
teesta_fpf,excepted_endpoints,2260
teesta_fpf,exceptions,16
teesta_fpf,frame_lane_cycles,307868
teesta_fpf,hold_slack_ns,0.006285
teesta_fpf,max_delays_ns,7.5
teesta_fpf,period_ns,0.7407
teesta_fpf,power_mw,83.3518
teesta_fpf,setup_slack_ns,0.022725
teesta_fpf,synth_cells,76863
teesta_fpf,timed_endpoints,58966
teesta_fpf,wire_length_um,532504
teesta_fpf_1_2,bench_frame_cycles,308364
teesta_fpf_1_2,bench_lanes,1
teesta_fpf_1_2,bench_latency_max,31
teesta_fpf_1_2,cell_area_um2,12936.7
teesta_fpf_1_2,core_area_um2,35495.5
teesta_fpf_1_2,die_area_um2,37156
teesta_fpf_1_2,die_aspect,1.29236
teesta_fpf_1_2,excepted_endpoints,1544
teesta_fpf_1_2,exceptions,16
teesta_fpf_1_2,frame_lane_cycles,308364
teesta_fpf_1_2,hold_slack_ns,0.007776
teesta_fpf_1_2,max_delays_ns,7.5
teesta_fpf_1_2,period_ns,0.7407
teesta_fpf_1_2,power_mw,79.0704
teesta_fpf_1_2,setup_slack_ns,0.014131
teesta_fpf_1_2,standard_cell_power_mw,42.2862
teesta_fpf_1_2,synth_cells,77249
teesta_fpf_1_2,timed_endpoints,57540
teesta_fpf_1_2,wire_length_um,494769
teesta_fpf_1_3,bench_frame_cycles,308364
teesta_fpf_1_3,bench_lanes,1
teesta_fpf_1_3,bench_latency_max,31
teesta_fpf_1_3,cell_area_um2,12915.9
teesta_fpf_1_3,core_area_um2,35495.5
teesta_fpf_1_3,die_area_um2,37156
teesta_fpf_1_3,die_aspect,1.29236
teesta_fpf_1_3,excepted_endpoints,1544
teesta_fpf_1_3,exceptions,16
teesta_fpf_1_3,frame_lane_cycles,308364
teesta_fpf_1_3,hold_slack_ns,0.008087
teesta_fpf_1_3,max_delays_ns,7.5
teesta_fpf_1_3,period_ns,0.7407
teesta_fpf_1_3,power_mw,78.5744
teesta_fpf_1_3,setup_slack_ns,0.009171
teesta_fpf_1_3,standard_cell_power_mw,41.7902
teesta_fpf_1_3,synth_cells,77257
teesta_fpf_1_3,timed_endpoints,57546
teesta_fpf_1_3,wire_length_um,496271
teesta_fpf_1_4,bench_frame_cycles,308364
teesta_fpf_1_4,bench_lanes,1
teesta_fpf_1_4,bench_latency_max,31
teesta_fpf_1_4,cell_area_um2,13231.9
teesta_fpf_1_4,core_area_um2,35495.5
teesta_fpf_1_4,die_area_um2,37156
teesta_fpf_1_4,die_aspect,1.29236
teesta_fpf_1_4,excepted_endpoints,1542
teesta_fpf_1_4,exceptions,16
teesta_fpf_1_4,frame_lane_cycles,308364
teesta_fpf_1_4,hold_slack_ns,0.0083
teesta_fpf_1_4,max_delays_ns,7.5
teesta_fpf_1_4,period_ns,0.6896
teesta_fpf_1_4,power_mw,85.248
teesta_fpf_1_4,setup_slack_ns,0.011866
teesta_fpf_1_4,synth_cells,73595
teesta_fpf_1_4,timed_endpoints,57546
teesta_fpf_1_4,wire_length_um,529676
teesta_fpf_1_5,bench_frame_cycles,308364
teesta_fpf_1_5,bench_lanes,1
teesta_fpf_1_5,bench_latency_max,31
teesta_fpf_1_5,cell_area_um2,13231.9
teesta_fpf_1_5,core_area_um2,35495.5
teesta_fpf_1_5,die_area_um2,37156
teesta_fpf_1_5,die_aspect,1.29236
teesta_fpf_1_5,excepted_endpoints,1542
teesta_fpf_1_5,exceptions,16
teesta_fpf_1_5,frame_lane_cycles,308364
teesta_fpf_1_5,hold_slack_ns,0.00803
teesta_fpf_1_5,max_delays_ns,7.5
teesta_fpf_1_5,period_ns,0.6896
teesta_fpf_1_5,power_mw,85.2465
teesta_fpf_1_5,setup_slack_ns,0.011925
teesta_fpf_1_5,synth_cells,73646
teesta_fpf_1_5,timed_endpoints,57546
teesta_fpf_1_5,wire_length_um,530034
teesta_fpf_1_6,bench_frame_cycles,308364
teesta_fpf_1_6,bench_lanes,1
teesta_fpf_1_6,bench_latency_max,31
teesta_fpf_1_6,cell_area_um2,13050.6
teesta_fpf_1_6,core_area_um2,35395.3
teesta_fpf_1_6,die_area_um2,37054.2
teesta_fpf_1_6,die_aspect,1.30038
teesta_fpf_1_6,excepted_endpoints,1542
teesta_fpf_1_6,exceptions,16
teesta_fpf_1_6,frame_lane_cycles,308364
teesta_fpf_1_6,hold_slack_ns,0.00889
teesta_fpf_1_6,max_delays_ns,7.5
teesta_fpf_1_6,period_ns,0.7407
teesta_fpf_1_6,power_mw,80.2802
teesta_fpf_1_6,setup_slack_ns,0.02056
teesta_fpf_1_6,synth_cells,75859
teesta_fpf_1_6,timed_endpoints,57546
teesta_fpf_1_6,wire_length_um,509232
teesta_fpf_1_7,bench_frame_cycles,308364
teesta_fpf_1_7,bench_lanes,1
teesta_fpf_1_7,bench_latency_max,31
teesta_fpf_1_7,cell_area_um2,13205.9
teesta_fpf_1_7,core_area_um2,35395.3
teesta_fpf_1_7,die_area_um2,37054.2
teesta_fpf_1_7,die_aspect,1.30038
teesta_fpf_1_7,excepted_endpoints,1542
teesta_fpf_1_7,exceptions,16
teesta_fpf_1_7,frame_lane_cycles,308364
teesta_fpf_1_7,hold_slack_ns,0.009306
teesta_fpf_1_7,max_delays_ns,7.5
teesta_fpf_1_7,period_ns,0.7407
teesta_fpf_1_7,power_mw,80.2264
teesta_fpf_1_7,setup_slack_ns,0.019559
teesta_fpf_1_7,synth_cells,75600
teesta_fpf_1_7,timed_endpoints,57546
teesta_fpf_1_7,wire_length_um,525524
teesta_fpf_eco,bench_frame_cycles,308364
teesta_fpf_eco,bench_lanes,1
teesta_fpf_eco,bench_latency_max,31
teesta_fpf_eco,cell_area_um2,13169.8
teesta_fpf_eco,core_area_um2,35495.5
teesta_fpf_eco,die_area_um2,37156
teesta_fpf_eco,die_aspect,1.29236
teesta_fpf_eco,excepted_endpoints,2122
teesta_fpf_eco,exceptions,16
teesta_fpf_eco,frame_lane_cycles,308364
teesta_fpf_eco,hold_slack_ns,0.006287
teesta_fpf_eco,max_delays_ns,7.5
teesta_fpf_eco,period_ns,0.7407
teesta_fpf_eco,power_mw,83.6098
teesta_fpf_eco,setup_slack_ns,0.019067
teesta_fpf_eco,synth_cells,77249
teesta_fpf_eco,timed_endpoints,59258
teesta_fpf_eco,wire_length_um,550380
