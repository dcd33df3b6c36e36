name,figure,value
sfp_lane,bench_lane_tokens_per_kcycle,2972
sfp_lane,cell_area_um2,6055.19
sfp_lane,core_area_um2,13218.4
sfp_lane,die_area_um2,13376.9
sfp_lane,excepted_endpoints,0
sfp_lane,exceptions,1
sfp_lane,hold_slack_ns,0.005526
sfp_lane,period_ns,0.943
sfp_lane,power_mw,39.0002
sfp_lane,setup_slack_ns,0.023276
sfp_lane,synth_cells,46550
sfp_lane,timed_endpoints,20236
sfp_lane,wire_length_um,209085
sfp_lane_eco,bench_lane_tokens_per_kcycle,2972
sfp_lane_eco,cell_area_um2,6117.33
sfp_lane_eco,core_area_um2,13218.4
sfp_lane_eco,die_area_um2,13376.9
sfp_lane_eco,excepted_endpoints,0
sfp_lane_eco,exceptions,1
sfp_lane_eco,hold_slack_ns,0.009716
sfp_lane_eco,period_ns,0.943
sfp_lane_eco,power_mw,39.2522
sfp_lane_eco,setup_slack_ns,0.030624
sfp_lane_eco,synth_cells,46832
sfp_lane_eco,timed_endpoints,20248
sfp_lane_eco,wire_length_um,223895
sfp_top,bench_lane_tokens_per_kcycle,2972
sfp_top,cell_area_um2,12322.3
sfp_top,core_area_um2,97461.5
sfp_top,die_area_um2,97861.3
sfp_top,excepted_endpoints,1336
sfp_top,exceptions,18
sfp_top,hold_slack_ns,-0.011685
sfp_top,max_delays_ns,0.943
sfp_top,period_ns,0.943
sfp_top,power_mw,225.564
sfp_top,setup_slack_ns,7.1e-05
sfp_top,synth_cells,73813
sfp_top,timed_endpoints,67943
sfp_top,wire_length_um,879434
sfp_top_eco,bench_lane_tokens_per_kcycle,2972
sfp_top_eco,cell_area_um2,12331.1
sfp_top_eco,core_area_um2,97461.5
sfp_top_eco,die_area_um2,97861.3
sfp_top_eco,excepted_endpoints,1336
sfp_top_eco,exceptions,16
sfp_top_eco,hold_slack_ns,0.008008
sfp_top_eco,max_delays_ns,0.943
sfp_top_eco,period_ns,0.943
sfp_top_eco,power_mw,226.508
sfp_top_eco,setup_slack_ns,0.005589
sfp_top_eco,synth_cells,73813
sfp_top_eco,timed_endpoints,67951
sfp_top_eco,wire_length_um,872532
