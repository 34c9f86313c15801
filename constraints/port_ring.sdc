source /opt/signoff/sdc.tcl
if {![info exists ring_port_clock]} {
  set ring_port_clock ring_clk
}
set ring_clock [at_mean_arrival $ring_port_clock]

# configuration ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max 4000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 4000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out
