set constraints [file dirname [info script]]

source $constraints/clock_core.sdc
source $constraints/clock_shift.sdc

# shift holds both test controls high, so every quarter runs on its shift clock
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/port_scan.sdc
source $constraints/reset.sdc
