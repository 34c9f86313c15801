# the 900 MHz speed grade in shift: clk stays at 1.25 ns, so that the shift
# clocks keep the 200 MHz that sets the test-mode current, while every
# crossing and asynchronous reset is bounded to the grade's core period,
# 1.111 ns, as in the other modes. The rest is release 1.0's shift mode
set core_period_ps 1250
set crossing_bound_ps 1111
source [file join [file dirname [file dirname [file normalize [info script]]]] vpu_shift.sdc]
