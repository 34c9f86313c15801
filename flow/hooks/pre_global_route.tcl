# signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# M6 is the one horizontal layer across the SRAM row and along the pin edges
# of O0 and T1. Lane logic on both sides of S1 and O0 is joined by wires
# across the two SRAMs' tops, where M6 carries no pin and no landing of the
# grid's stacks; holding back 0.15 of its tracks left 6 gcell edges there
# one track over capacity, all with free tracks. It holds back a tenth, not
# the platform's quarter (macro_place.tcl); GRT_M6_ADJUSTMENT sets another
# share. M4, the other horizontal layer in the strip over S1 and O0, left
# one gcell edge there one track over with a quarter held back, and holds
# back a fifth; it is a quarter used over the die
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 [expr {[info exists ::env(GRT_M6_ADJUSTMENT)] ? $::env(GRT_M6_ADJUSTMENT) : 0.10}]
