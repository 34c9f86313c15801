# clock wires on M5, not the platform's average
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree builder's macro tree; post_cts.tcl joins them to the register tree
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held back"

# the shift SDC finds the ring node's quarter from the driver of the ring
# multiplexer's shift input, so the nets from the shift-clock buffers to the
# multiplexers keep no tree cells
foreach pin [get_pins -hierarchical *u_shift_buf_*/Y] {
  set_dont_touch [get_nets -of_objects $pin]
}
