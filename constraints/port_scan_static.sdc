source /opt/signoff/sdc.tcl

# the scan ports carry no chain data outside shift. They are timed on clk with
# 40% of the period outside, the share that the scan budget takes of a shift clock,
# so that every port stays constrained in every mode
set static_clock [at_mean_arrival clk]
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*] scan_phase}]
set_input_delay {*}$static_clock -max 500 $scan_ports_in
set_input_delay {*}$static_clock -min 0 $scan_ports_in
set_output_delay {*}$static_clock -max 500 $scan_ports_out
set_output_delay {*}$static_clock -min 0 $scan_ports_out
