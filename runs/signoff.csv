name,figure,value
vpu,bench_lanes,8
vpu,bench_softmax_row_cycles,237
vpu,cell_area_um2,7782.75
vpu,core_area_um2,37798.5
vpu,die_area_um2,39531.6
vpu,excepted_endpoints,530
vpu,exceptions,12
vpu,hold_slack_ns,0.006715
vpu,max_delays_ns,1.25
vpu,period_ns,1.25
vpu,power_mw,35.7028
vpu,setup_slack_ns,0.041189
vpu,softmax_fill_cycles,45
vpu,synth_cells,53453
vpu,timed_endpoints,43967
vpu,wire_length_um,369392
vpu-shift,bench_lanes,8
vpu-shift,bench_softmax_row_cycles,237
vpu-shift,cell_area_um2,7782.75
vpu-shift,core_area_um2,37798.5
vpu-shift,die_area_um2,39531.6
vpu-shift,excepted_endpoints,530
vpu-shift,exceptions,12
vpu-shift,hold_slack_ns,0.006715
vpu-shift,max_delays_ns,1.25
vpu-shift,period_ns,1.25
vpu-shift,power_mw,24.1362
vpu-shift,setup_slack_ns,0.041189
vpu-shift,softmax_fill_cycles,45
vpu-shift,synth_cells,53453
vpu-shift,timed_endpoints,43967
vpu-shift,wire_length_um,369392
