# shift clocks on the generator's output buffers, clk divided by four.
# shift_clk k is high for one clk cycle and rises one clk cycle after shift_clk k-1
foreach k {0 1 2 3} {
  set rise [expr {1 + 2 * $k}]
  create_generated_clock -name shift_clk$k -source [get_ports clk] \
    -edges [list $rise [expr {$rise + 2}] [expr {$rise + 8}]] \
    [get_pins -hierarchical *u_shift_buf_$k/Y]
  set_clock_uncertainty -setup 35 [get_clocks shift_clk$k]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk$k]
}
