# both resets are asynchronous inputs that pass a synchronizer, so they are
# bounded to one core cycle and not held
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
