name,figure,value
minnow_im,bench_segment_cycles,4172
minnow_im,cell_area_um2,749574
minnow_im,core_area_um2,5.23806e+06
minnow_im,die_area_um2,5.33978e+06
minnow_im,excepted_endpoints,618
minnow_im,exceptions,10
minnow_im,hold_slack_ns,0.078955
minnow_im,max_delays_ns,10
minnow_im,period_ns,10
minnow_im,power_mw,71.8247
minnow_im,setup_slack_ns,0.658295
minnow_im,synth_cells,32606
minnow_im,timed_endpoints,31831
minnow_im,wire_length_um,3.4427e+06
