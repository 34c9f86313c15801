# signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# a layout may hold back less of M6, the one horizontal layer across the
# SRAM row, than the platform's quarter on every layer
if {[info exists ::env(GRT_M6_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
}
