# scan chains by location, then the spare cells around them
source $::env(SCAN_STITCH_TCL)
source $::env(SPARE_CELLS_TCL)
