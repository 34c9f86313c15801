source /opt/signoff/sdc.tcl

# scan chains, chain n on shift_clk n/4
foreach k {0 1 2 3} {
  set shift_clock [at_mean_arrival shift_clk$k]
  set bits [lmap offset {0 1 2 3} { expr {4 * $k + $offset} }]
  set chain_in [get_ports [lmap bit $bits { format {scan_in[%d]} $bit }]]
  set chain_out [get_ports [lmap bit $bits { format {scan_out[%d]} $bit }]]
  set_input_delay {*}$shift_clock -max 2000 $chain_in
  set_input_delay {*}$shift_clock -min 0 $chain_in
  set_output_delay {*}$shift_clock -max 2000 $chain_out
  set_output_delay {*}$shift_clock -min 0 $chain_out
}

# phase of the shift clocks
set phase_clock [at_mean_arrival shift_clk0]
set_output_delay {*}$phase_clock -max 2000 [get_ports scan_phase]
set_output_delay {*}$phase_clock -min 0 [get_ports scan_phase]
