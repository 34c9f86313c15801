set constraints [file dirname [info script]]

source $constraints/clock_core.sdc
source $constraints/clock_ring.sdc

# functional mode holds both test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/port_core.sdc
source $constraints/port_ring.sdc
source $constraints/port_scan_static.sdc
source $constraints/crossing.sdc
source $constraints/reset.sdc
