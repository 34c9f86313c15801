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
