# the 900 MHz speed grade in capture: clk at 1.111 ns, and every crossing and
# asynchronous reset bounded to one core period, 1.111 ns. The rest is
# release 1.0's capture mode, which this file sources
set core_period_ps 1111
set crossing_bound_ps 1111
source [file join [file dirname [file dirname [file normalize [info script]]]] vpu_capture.sdc]
