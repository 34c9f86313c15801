name,figure,value
vpu,bench_lanes,8
vpu,bench_shift_end_ns,4920
vpu,bench_shift_start_ns,2420
vpu,bench_softmax_row_cycles,237
vpu,cell_area_um2,7846.66
vpu,core_area_um2,36384.8
vpu,die_area_um2,38085.4
vpu,excepted_endpoints,526
vpu,exceptions,12
vpu,hold_slack_ns,0.013609
vpu,max_delays_ns,1.25
vpu,period_ns,1.25
vpu,power_mw,40.5868
vpu,setup_slack_ns,0.026447
vpu,softmax_fill_cycles,45
vpu,synth_cells,53453
vpu,timed_endpoints,43967
vpu,wire_length_um,366731
vpu-12,bench_lanes,8
vpu-12,bench_shift_end_ns,4920
vpu-12,bench_shift_start_ns,2420
vpu-12,bench_softmax_row_cycles,237
vpu-12,cell_area_um2,7852.61
vpu-12,core_area_um2,36384.8
vpu-12,die_area_um2,38085.4
vpu-12,excepted_endpoints,478
vpu-12,exceptions,13
vpu-12,hold_slack_ns,0.007752
vpu-12,max_delays_ns,1.25
vpu-12,period_ns,1.25
vpu-12,power_mw,40.3445
vpu-12,setup_slack_ns,0.043863
vpu-12,softmax_fill_cycles,45
vpu-12,synth_cells,53624
vpu-12,timed_endpoints,44021
vpu-12,wire_length_um,369685
vpu-12-shift,bench_lanes,8
vpu-12-shift,bench_shift_end_ns,4920
vpu-12-shift,bench_shift_start_ns,2420
vpu-12-shift,bench_softmax_row_cycles,237
vpu-12-shift,cell_area_um2,7852.61
vpu-12-shift,core_area_um2,36384.8
vpu-12-shift,die_area_um2,38085.4
vpu-12-shift,excepted_endpoints,478
vpu-12-shift,exceptions,13
vpu-12-shift,hold_slack_ns,0.007752
vpu-12-shift,max_delays_ns,1.25
vpu-12-shift,period_ns,1.25
vpu-12-shift,power_mw,20.6679
vpu-12-shift,setup_slack_ns,0.043863
vpu-12-shift,softmax_fill_cycles,45
vpu-12-shift,synth_cells,53624
vpu-12-shift,timed_endpoints,44021
vpu-12-shift,wire_length_um,369685
vpu-900,bench_lanes,8
vpu-900,bench_shift_end_ns,4920
vpu-900,bench_shift_start_ns,2420
vpu-900,bench_softmax_row_cycles,237
vpu-900,cell_area_um2,7919.8
vpu-900,core_area_um2,36384.8
vpu-900,die_area_um2,38085.4
vpu-900,excepted_endpoints,526
vpu-900,exceptions,12
vpu-900,hold_slack_ns,0.011367
vpu-900,max_delays_ns,1.111
vpu-900,period_ns,1.111
vpu-900,power_mw,45.6916
vpu-900,setup_slack_ns,0.021115
vpu-900,softmax_fill_cycles,45
vpu-900,synth_cells,53453
vpu-900,timed_endpoints,43967
vpu-900,wire_length_um,375295
vpu-900-shift,bench_lanes,8
vpu-900-shift,bench_shift_end_ns,4920
vpu-900-shift,bench_shift_start_ns,2420
vpu-900-shift,bench_softmax_row_cycles,237
vpu-900-shift,cell_area_um2,7919.8
vpu-900-shift,core_area_um2,36384.8
vpu-900-shift,die_area_um2,38085.4
vpu-900-shift,excepted_endpoints,526
vpu-900-shift,exceptions,12
vpu-900-shift,hold_slack_ns,0.011367
vpu-900-shift,max_delays_ns,1.111
vpu-900-shift,period_ns,1.111
vpu-900-shift,power_mw,36.8738
vpu-900-shift,setup_slack_ns,0.021115
vpu-900-shift,softmax_fill_cycles,45
vpu-900-shift,synth_cells,53453
vpu-900-shift,timed_endpoints,43967
vpu-900-shift,wire_length_um,375295
vpu-eco1,bench_lanes,8
vpu-eco1,bench_shift_end_ns,4920
vpu-eco1,bench_shift_start_ns,2420
vpu-eco1,bench_softmax_row_cycles,237
vpu-eco1,cell_area_um2,7865.39
vpu-eco1,core_area_um2,36384.8
vpu-eco1,die_area_um2,38085.4
vpu-eco1,excepted_endpoints,530
vpu-eco1,exceptions,12
vpu-eco1,hold_slack_ns,0.010997
vpu-eco1,max_delays_ns,1.25
vpu-eco1,period_ns,1.25
vpu-eco1,power_mw,40.3108
vpu-eco1,setup_slack_ns,0.026412
vpu-eco1,softmax_fill_cycles,45
vpu-eco1,synth_cells,53408
vpu-eco1,timed_endpoints,44021
vpu-eco1,wire_length_um,369180
vpu-eco1-shift,bench_lanes,8
vpu-eco1-shift,bench_shift_end_ns,4920
vpu-eco1-shift,bench_shift_start_ns,2420
vpu-eco1-shift,bench_softmax_row_cycles,237
vpu-eco1-shift,cell_area_um2,7865.39
vpu-eco1-shift,core_area_um2,36384.8
vpu-eco1-shift,die_area_um2,38085.4
vpu-eco1-shift,excepted_endpoints,530
vpu-eco1-shift,exceptions,12
vpu-eco1-shift,hold_slack_ns,0.010997
vpu-eco1-shift,max_delays_ns,1.25
vpu-eco1-shift,period_ns,1.25
vpu-eco1-shift,power_mw,20.7422
vpu-eco1-shift,setup_slack_ns,0.026412
vpu-eco1-shift,softmax_fill_cycles,45
vpu-eco1-shift,synth_cells,53408
vpu-eco1-shift,timed_endpoints,44021
vpu-eco1-shift,wire_length_um,369180
vpu-shift,bench_lanes,8
vpu-shift,bench_shift_end_ns,4920
vpu-shift,bench_shift_start_ns,2420
vpu-shift,bench_softmax_row_cycles,237
vpu-shift,cell_area_um2,7846.66
vpu-shift,core_area_um2,36384.8
vpu-shift,die_area_um2,38085.4
vpu-shift,excepted_endpoints,526
vpu-shift,exceptions,12
vpu-shift,hold_slack_ns,0.013609
vpu-shift,max_delays_ns,1.25
vpu-shift,period_ns,1.25
vpu-shift,power_mw,20.7156
vpu-shift,setup_slack_ns,0.026447
vpu-shift,softmax_fill_cycles,45
vpu-shift,synth_cells,53453
vpu-shift,timed_endpoints,43967
vpu-shift,wire_length_um,366731
