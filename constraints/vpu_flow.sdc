set constraints [file dirname [info script]]

source $constraints/clock_core.sdc
source $constraints/clock_ring.sdc
source $constraints/clock_shift.sdc

# the quarter multiplexers pass either the functional or the shift clocks,
# never both. scan_en and test_mode stay free here, so that placement and
# repair see the functional and the shift paths in one session
set_clock_groups -logically_exclusive \
  -group [get_clocks {clk ring_clk}] \
  -group [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

# the multiplexers' select is scan_en, which changes only while the clocks are
# stopped, so no clock gating check is inferred on them
set_disable_inferred_clock_gating [get_cells -hierarchical {*u_quarter_mux_*.u_mux *u_ring_mux.u_mux}]

source $constraints/environment.sdc
source $constraints/port_core.sdc
source $constraints/port_ring.sdc
source $constraints/port_scan.sdc
source $constraints/crossing.sdc
source $constraints/reset.sdc

# scan_en and test_mode are static in every mode. Here they are free, and take
# clk with no outside delay so that the scan enable tree is timed like any input
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 0 $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_controls
