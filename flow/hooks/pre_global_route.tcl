# signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7
