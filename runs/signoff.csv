name,figure,value
minnow_im,bench_segment_cycles,4172
minnow_im,cell_area_um2,766626
minnow_im,core_area_um2,5.23806e+06
minnow_im,die_area_um2,5.33978e+06
minnow_im,excepted_endpoints,630
minnow_im,exceptions,10
minnow_im,hold_slack_ns,0.006528
minnow_im,max_delays_ns,10
minnow_im,period_ns,10
minnow_im,power_mw,74.4363
minnow_im,setup_slack_ns,0.642866
minnow_im,synth_cells,32606
minnow_im,timed_endpoints,32297
minnow_im,wire_length_um,3.46762e+06
minnow_im_eco,bench_segment_cycles,4172
minnow_im_eco,cell_area_um2,781772
minnow_im_eco,core_area_um2,5.23806e+06
minnow_im_eco,die_area_um2,5.33978e+06
minnow_im_eco,excepted_endpoints,630
minnow_im_eco,exceptions,10
minnow_im_eco,hold_slack_ns,0.075689
minnow_im_eco,max_delays_ns,10
minnow_im_eco,period_ns,10
minnow_im_eco,power_mw,75.7178
minnow_im_eco,setup_slack_ns,0.681139
minnow_im_eco,synth_cells,32606
minnow_im_eco,timed_endpoints,32297
minnow_im_eco,wire_length_um,3.47486e+06
minnow_im_metal,bench_segment_cycles,4172
minnow_im_metal,cell_area_um2,781772
minnow_im_metal,core_area_um2,5.23806e+06
minnow_im_metal,die_area_um2,5.33978e+06
minnow_im_metal,excepted_endpoints,634
minnow_im_metal,exceptions,10
minnow_im_metal,hold_slack_ns,0.075677
minnow_im_metal,max_delays_ns,10
minnow_im_metal,period_ns,10
minnow_im_metal,power_mw,75.7385
minnow_im_metal,setup_slack_ns,0.681139
minnow_im_metal,synth_cells,32850
minnow_im_metal,timed_endpoints,32315
minnow_im_metal,wire_length_um,3.48486e+06
