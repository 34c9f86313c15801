# outline checks, keep-outs and pins, where the floorplan settings do not already run them
if {[env_var_or_empty FOOTPRINT_TCL] ne $::env(FLOORPLAN_TCL)} {
  source $::env(FLOORPLAN_TCL)
}
if {[env_var_or_empty IO_CONSTRAINTS] ne $::env(PIN_PLACE_TCL)} {
  source $::env(PIN_PLACE_TCL)
}

# scan flops
source $::env(SCAN_SWAP_TCL)
