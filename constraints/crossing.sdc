# clk and ring_clk are asynchronous in func. Every crossing passes a synchronizer or a
# held handshake, so the data path is bounded to one core cycle and not held.
# The bound is release 1.0's period unless a speed grade's mode file has set
# crossing_bound_ps before it sources the mode
if {![info exists crossing_bound_ps]} {
  set crossing_bound_ps 1250
}
set_max_delay $crossing_bound_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound_ps -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# capture pulses the two clocks apart and keeps the hold checks, which its
# mode file sets by capture_ring_delay_ps
if {![info exists capture_ring_delay_ps]} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
