name,figure,value
rach,bench_cycles,100097
rach,bench_lanes,1
rach,bench_loop_cycles,21
rach,bench_rep_cycles,384
rach,cell_area_um2,1.94314e+06
rach,core_area_um2,4.20209e+06
rach,correlator_lane_cycles,384
rach,die_area_um2,4.28407e+06
rach,excepted_endpoints,1908
rach,exceptions,15
rach,hold_slack_ns,0.077675
rach,max_delays_ns,48.474
rach,outline_aspect,3.96468
rach,period_ns,8.474
rach,power_mw,100.289
rach,setup_slack_ns,0.029488
rach,synth_cells,90318
rach,timed_endpoints,73478
rach,wire_length_um,5.77873e+06
