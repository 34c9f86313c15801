# the core clock's period in ps. Release 1.0 runs clk at 1.25 ns in every
# mode; a speed grade's mode file sets core_period_ps before it sources the mode
if {![info exists core_period_ps]} {
  set core_period_ps 1250
}
create_clock -name clk -period $core_period_ps [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
