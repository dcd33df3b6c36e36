name,figure,value
sfp_lane,bench_lane_tokens_per_kcycle,2972
sfp_lane,cell_area_um2,6101.53
sfp_lane,core_area_um2,13218.4
sfp_lane,die_area_um2,13376.9
sfp_lane,excepted_endpoints,0
sfp_lane,exceptions,2
sfp_lane,hold_slack_ns,0.003981
sfp_lane,period_ns,0.943
sfp_lane,power_mw,39.0695
sfp_lane,setup_slack_ns,0.035717
sfp_lane,synth_cells,46550
sfp_lane,timed_endpoints,16332
sfp_lane,wire_length_um,206993
