set constraints [file dirname [info script]]

source $constraints/clock_core.sdc
source $constraints/clock_ring.sdc
source $constraints/clock_shift.sdc

# shift holds both test controls high, so every quarter runs on its shift clock.
# ring_clk still clocks the ring's reset synchronizer, which test_mode bypasses
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the ring node shifts on the shift clock that the ring multiplexer selects,
# so its ports are timed on that clock too
set ring_select [get_pins -hierarchical *u_ring_mux.u_mux/B1]
set ring_shift_driver [get_pins -of_objects [get_nets -of_objects $ring_select] -filter "direction == output"]
if {![regexp {u_shift_buf_([0-3])/Y$} [get_full_name $ring_shift_driver] -> ring_quarter]} {
  error "shift: the ring multiplexer is not driven by a shift-clock buffer"
}
set ring_port_clock shift_clk$ring_quarter

# clk reaches only the clock controller's registers in shift, the functional
# registers shift on the quarters' clocks. The functional ports are therefore
# timed on shift_clk0, the clock that scan_phase and the tester follow
set core_port_clock shift_clk0

source $constraints/environment.sdc
source $constraints/port_core.sdc
source $constraints/port_ring.sdc
source $constraints/port_scan.sdc
source $constraints/crossing.sdc
source $constraints/reset.sdc
