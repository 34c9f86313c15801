name,figure,value
vpu,bench_lanes,8
vpu,bench_shift_end_ns,4920
vpu,bench_shift_start_ns,2420
vpu,bench_softmax_row_cycles,237
vpu,cell_area_um2,7836.9
vpu,core_area_um2,36384.8
vpu,die_area_um2,38085.4
vpu,excepted_endpoints,467
vpu,exceptions,13
vpu,hold_slack_ns,0.0114
vpu,max_delays_ns,1.25
vpu,period_ns,1.25
vpu,power_mw,40.4995
vpu,setup_slack_ns,0.030846
vpu,softmax_fill_cycles,45
vpu,synth_cells,52870
vpu,timed_endpoints,43973
vpu,wire_length_um,366399
vpu-12,bench_lanes,8
vpu-12,bench_shift_end_ns,4920
vpu-12,bench_shift_start_ns,2420
vpu-12,bench_softmax_row_cycles,237
vpu-12,cell_area_um2,7867.48
vpu-12,core_area_um2,36384.8
vpu-12,die_area_um2,38085.4
vpu-12,excepted_endpoints,471
vpu-12,exceptions,13
vpu-12,hold_slack_ns,0.011945
vpu-12,max_delays_ns,1.25
vpu-12,period_ns,1.25
vpu-12,power_mw,40.3534
vpu-12,setup_slack_ns,0.053646
vpu-12,softmax_fill_cycles,45
vpu-12,synth_cells,53791
vpu-12,timed_endpoints,44027
vpu-12,wire_length_um,367585
vpu-12-shift,bench_lanes,8
vpu-12-shift,bench_shift_end_ns,4920
vpu-12-shift,bench_shift_start_ns,2420
vpu-12-shift,bench_softmax_row_cycles,237
vpu-12-shift,cell_area_um2,7867.48
vpu-12-shift,core_area_um2,36384.8
vpu-12-shift,die_area_um2,38085.4
vpu-12-shift,excepted_endpoints,471
vpu-12-shift,exceptions,13
vpu-12-shift,hold_slack_ns,0.011945
vpu-12-shift,max_delays_ns,1.25
vpu-12-shift,period_ns,1.25
vpu-12-shift,power_mw,20.7035
vpu-12-shift,setup_slack_ns,0.053646
vpu-12-shift,softmax_fill_cycles,45
vpu-12-shift,synth_cells,53791
vpu-12-shift,timed_endpoints,44027
vpu-12-shift,wire_length_um,367585
vpu-900,bench_lanes,8
vpu-900,bench_shift_end_ns,4920
vpu-900,bench_shift_start_ns,2420
vpu-900,bench_softmax_row_cycles,237
vpu-900,cell_area_um2,7937.13
vpu-900,core_area_um2,36384.8
vpu-900,die_area_um2,38085.4
vpu-900,excepted_endpoints,467
vpu-900,exceptions,13
vpu-900,hold_slack_ns,0.005538
vpu-900,max_delays_ns,1.111
vpu-900,period_ns,1.111
vpu-900,power_mw,45.9039
vpu-900,setup_slack_ns,0.019086
vpu-900,softmax_fill_cycles,45
vpu-900,synth_cells,52870
vpu-900,timed_endpoints,43973
vpu-900,wire_length_um,372319
vpu-900-shift,bench_lanes,8
vpu-900-shift,bench_shift_end_ns,4920
vpu-900-shift,bench_shift_start_ns,2420
vpu-900-shift,bench_softmax_row_cycles,237
vpu-900-shift,cell_area_um2,7937.13
vpu-900-shift,core_area_um2,36384.8
vpu-900-shift,die_area_um2,38085.4
vpu-900-shift,excepted_endpoints,467
vpu-900-shift,exceptions,13
vpu-900-shift,hold_slack_ns,0.005538
vpu-900-shift,max_delays_ns,1.111
vpu-900-shift,period_ns,1.111
vpu-900-shift,power_mw,37.0023
vpu-900-shift,setup_slack_ns,0.019086
vpu-900-shift,softmax_fill_cycles,45
vpu-900-shift,synth_cells,52870
vpu-900-shift,timed_endpoints,43973
vpu-900-shift,wire_length_um,372319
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
vpu-shift,cell_area_um2,7836.9
vpu-shift,core_area_um2,36384.8
vpu-shift,die_area_um2,38085.4
vpu-shift,excepted_endpoints,467
vpu-shift,exceptions,13
vpu-shift,hold_slack_ns,0.0114
vpu-shift,max_delays_ns,1.25
vpu-shift,period_ns,1.25
vpu-shift,power_mw,20.7309
vpu-shift,setup_slack_ns,0.030846
vpu-shift,softmax_fill_cycles,45
vpu-shift,synth_cells,52870
vpu-shift,timed_endpoints,43973
vpu-shift,wire_length_um,366399
