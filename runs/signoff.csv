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
rach_final,bench_cycles,99526
rach_final,bench_lanes,1
rach_final,bench_loop_cycles,21
rach_final,bench_rep_cycles,384
rach_final,cell_area_um2,2.04543e+06
rach_final,core_area_um2,4.20209e+06
rach_final,correlator_lane_cycles,384
rach_final,die_area_um2,4.28407e+06
rach_final,excepted_endpoints,2212
rach_final,exceptions,15
rach_final,hold_slack_ns,0.021289
rach_final,max_delays_ns,48.474
rach_final,outline_aspect,3.96468
rach_final,period_ns,8.474
rach_final,power_mw,105.238
rach_final,setup_slack_ns,0.041114
rach_final,synth_cells,94734
rach_final,timed_endpoints,76379
rach_final,wire_length_um,6.73656e+06
