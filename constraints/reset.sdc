# both resets are asynchronous inputs that pass a synchronizer, so they are
# bounded to one core cycle and not held, as the crossings are (crossing.sdc
# sets the bound, and is sourced first in every mode)
set_max_delay $crossing_bound_ps -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
