name,figure,value
minnow_im,bench_segment_cycles,4172
minnow_im,cell_area_um2,739181
minnow_im,core_area_um2,5.23806e+06
minnow_im,die_area_um2,5.33978e+06
minnow_im,excepted_endpoints,304
minnow_im,exceptions,11
minnow_im,hold_slack_ns,0.024231
minnow_im,max_delays_ns,10
minnow_im,period_ns,10
minnow_im,power_mw,71.2044
minnow_im,setup_slack_ns,0.911379
minnow_im,synth_cells,32606
minnow_im,timed_endpoints,25690
minnow_im,wire_length_um,3.50693e+06
