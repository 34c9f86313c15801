# scan chains by location
source $::env(SCAN_STITCH_TCL)
