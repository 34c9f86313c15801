source /opt/signoff/sdc.tcl
if {![info exists core_port_clock]} {
  set core_port_clock clk
}
set core_clock [at_mean_arrival $core_port_clock]

# operation port, from the command processor
set op_in [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_clock -max 690 $op_in
set_input_delay {*}$core_clock -min 0 $op_in
set_output_delay {*}$core_clock -max 690 [get_ports op_ready]
set_output_delay {*}$core_clock -min 0 [get_ports op_ready]

# tile port, from the DMA engine
set tile_in [get_ports {tile_valid tile_data[*]}]
set_input_delay {*}$core_clock -max 500 $tile_in
set_input_delay {*}$core_clock -min 0 $tile_in
set_output_delay {*}$core_clock -max 500 [get_ports tile_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tile_ready]

# result port, to the operand buffer
set res_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 560 $res_out
set_output_delay {*}$core_clock -min 0 $res_out
set_input_delay {*}$core_clock -max 560 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
