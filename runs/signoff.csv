name,figure,value
minnow_im,bench_segment_cycles,4172
minnow_im,cell_area_um2,765802
minnow_im,core_area_um2,5.23806e+06
minnow_im,die_area_um2,5.33978e+06
minnow_im,excepted_endpoints,630
minnow_im,exceptions,10
minnow_im,hold_slack_ns,0.03769
minnow_im,max_delays_ns,10
minnow_im,period_ns,10
minnow_im,power_mw,54.3535
minnow_im,setup_slack_ns,0.383753
minnow_im,synth_cells,33032
minnow_im,timed_endpoints,32798
minnow_im,wire_length_um,3.5171e+06
minnow_im_eco,bench_segment_cycles,4172
minnow_im_eco,cell_area_um2,777405
minnow_im_eco,core_area_um2,5.23806e+06
minnow_im_eco,die_area_um2,5.33978e+06
minnow_im_eco,excepted_endpoints,630
minnow_im_eco,exceptions,10
minnow_im_eco,hold_slack_ns,0.061734
minnow_im_eco,max_delays_ns,10
minnow_im_eco,period_ns,10
minnow_im_eco,power_mw,55.3341
minnow_im_eco,setup_slack_ns,0.168292
minnow_im_eco,synth_cells,33032
minnow_im_eco,timed_endpoints,32798
minnow_im_eco,wire_length_um,3.53754e+06
minnow_im_metal,bench_segment_cycles,4172
minnow_im_metal,cell_area_um2,777405
minnow_im_metal,core_area_um2,5.23806e+06
minnow_im_metal,die_area_um2,5.33978e+06
minnow_im_metal,excepted_endpoints,634
minnow_im_metal,exceptions,10
minnow_im_metal,hold_slack_ns,0.061799
minnow_im_metal,max_delays_ns,10
minnow_im_metal,period_ns,10
minnow_im_metal,power_mw,55.7097
minnow_im_metal,setup_slack_ns,0.168251
minnow_im_metal,synth_cells,33058
minnow_im_metal,timed_endpoints,32853
minnow_im_metal,wire_length_um,3.54706e+06
