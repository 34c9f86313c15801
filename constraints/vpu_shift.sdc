set constraints [file dirname [info script]]

source $constraints/clock_core.sdc
source $constraints/clock_ring.sdc
source $constraints/clock_shift.sdc

# shift holds both test controls high, so every quarter runs on its shift clock.
# ring_clk still clocks the ring's reset synchronizer, which test_mode bypasses
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/port_core.sdc
source $constraints/port_ring.sdc
source $constraints/port_scan.sdc
source $constraints/crossing.sdc
source $constraints/reset.sdc
