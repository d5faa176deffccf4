name,figure,value
minnow_im,bench_segment_cycles,4172
minnow_im,cell_area_um2,765321
minnow_im,core_area_um2,5.23806e+06
minnow_im,die_area_um2,5.33978e+06
minnow_im,excepted_endpoints,630
minnow_im,exceptions,10
minnow_im,hold_slack_ns,0.056978
minnow_im,max_delays_ns,10
minnow_im,period_ns,10
minnow_im,power_mw,54.2546
minnow_im,setup_slack_ns,0.604771
minnow_im,synth_cells,32991
minnow_im,timed_endpoints,32797
minnow_im,wire_length_um,3.49874e+06
minnow_im_eco,bench_segment_cycles,4172
minnow_im_eco,cell_area_um2,776284
minnow_im_eco,core_area_um2,5.23806e+06
minnow_im_eco,die_area_um2,5.33978e+06
minnow_im_eco,excepted_endpoints,630
minnow_im_eco,exceptions,10
minnow_im_eco,hold_slack_ns,0.045081
minnow_im_eco,max_delays_ns,10
minnow_im_eco,period_ns,10
minnow_im_eco,power_mw,55.2542
minnow_im_eco,setup_slack_ns,0.300513
minnow_im_eco,synth_cells,32991
minnow_im_eco,timed_endpoints,32797
minnow_im_eco,wire_length_um,3.52598e+06
minnow_im_metal,bench_segment_cycles,4172
minnow_im_metal,cell_area_um2,776284
minnow_im_metal,core_area_um2,5.23806e+06
minnow_im_metal,die_area_um2,5.33978e+06
minnow_im_metal,excepted_endpoints,634
minnow_im_metal,exceptions,10
minnow_im_metal,hold_slack_ns,0.045111
minnow_im_metal,max_delays_ns,10
minnow_im_metal,period_ns,10
minnow_im_metal,power_mw,55.9828
minnow_im_metal,setup_slack_ns,0.300417
minnow_im_metal,synth_cells,33075
minnow_im_metal,timed_endpoints,32889
minnow_im_metal,wire_length_um,3.53613e+06
