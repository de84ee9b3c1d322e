name,figure,value
shc,bench_combined_msym_s,7.68
shc,cell_area_um2,326320
shc,core_area_um2,4.87951e+06
shc,die_area_um2,4.91752e+06
shc,excepted_endpoints,2190
shc,exceptions,11
shc,hold_slack_ns,0.094424
shc,max_delays_ns,6
shc,period_ns,8.695
shc,power_mw,31.9588
shc,setup_slack_ns,0.389239
shc,synth_cells,16548
shc,timed_endpoints,12779
shc,wire_length_um,1.1721e+06
shc_eco,bench_combined_msym_s,7.68
shc_eco,cell_area_um2,319565
shc_eco,core_area_um2,4.87951e+06
shc_eco,die_area_um2,4.91752e+06
shc_eco,excepted_endpoints,2164
shc_eco,exceptions,11
shc_eco,hold_slack_ns,0.008744
shc_eco,max_delays_ns,6
shc_eco,period_ns,8.695
shc_eco,power_mw,49.6794
shc_eco,setup_slack_ns,1.13726
shc_eco,synth_cells,16331
shc_eco,timed_endpoints,12683
shc_eco,wire_length_um,1.12599e+06
shc_lane,bench_combined_msym_s,7.68
shc_lane,cell_area_um2,386821
shc_lane,core_area_um2,970087
shc_lane,die_area_um2,991316
shc_lane,excepted_endpoints,4508
shc_lane,exceptions,17
shc_lane,hold_slack_ns,0.089578
shc_lane,max_delays_ns,6
shc_lane,period_ns,8.695
shc_lane,power_mw,5.44632
shc_lane,setup_slack_ns,0.143318
shc_lane,synth_cells,19330
shc_lane,timed_endpoints,17179
shc_lane,wire_length_um,1.25033e+06
shc_lane_eco,bench_combined_msym_s,7.68
shc_lane_eco,cell_area_um2,385972
shc_lane_eco,core_area_um2,970087
shc_lane_eco,die_area_um2,991316
shc_lane_eco,excepted_endpoints,4498
shc_lane_eco,exceptions,17
shc_lane_eco,hold_slack_ns,0.138628
shc_lane_eco,max_delays_ns,6
shc_lane_eco,period_ns,8.695
shc_lane_eco,power_mw,8.06686
shc_lane_eco,setup_slack_ns,0.839141
shc_lane_eco,synth_cells,19238
shc_lane_eco,timed_endpoints,17155
shc_lane_eco,wire_length_um,1.22715e+06
