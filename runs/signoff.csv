name,figure,value
rach,bench_cycles,100097
rach,bench_lanes,1
rach,bench_loop_cycles,21
rach,bench_rep_cycles,384
rach,cell_area_um2,1.9434e+06
rach,core_area_um2,4.2019e+06
rach,correlator_lane_cycles,384
rach,die_area_um2,4.27653e+06
rach,excepted_endpoints,1292
rach,exceptions,16
rach,hold_slack_ns,0.080886
rach,max_delays_ns,48.474
rach,period_ns,8.474
rach,power_mw,98.7404
rach,setup_slack_ns,0.13608
rach,synth_cells,90539
rach,timed_endpoints,59283
rach,wire_length_um,5.41422e+06
