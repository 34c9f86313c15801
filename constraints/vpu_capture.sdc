set constraints [file dirname [info script]]

source $constraints/clock_core.sdc
source $constraints/clock_ring.sdc

# capture holds test_mode high and scan_en low, so the flops take their data on clk and ring_clk
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# capture pulses clk, and ring_clk two core periods or more after it
# (Clocking, Test protocol). A ring node register therefore launches at least
# that long after the core's registers have captured, which the hold check
# from ring_clk to clk takes as a negative minimum delay. From clk to ring_clk
# the hold check keeps the common edge, which is stricter than the protocol
set capture_ring_delay_ps [expr {2 * $core_period_ps}]

source $constraints/environment.sdc
source $constraints/port_core.sdc
source $constraints/port_ring.sdc
source $constraints/port_scan_static.sdc
source $constraints/crossing.sdc
source $constraints/reset.sdc

# the ring node's launch follows the core's capture by the protocol's gap
set_min_delay [expr {-$capture_ring_delay_ps}] -from [get_clocks ring_clk] -to [get_clocks clk]
