set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(REPORT_OUT)
source [file dirname [info script]]/load_corner.tcl

source [file dirname [info script]]/clock_sinks.tcl
write_clock_sinks $out/$mode.$corner.sinks.csv

report_clock_skew -setup -digits 2 > $out/$mode.$corner.skew_setup.rpt
report_clock_skew -hold -digits 2 > $out/$mode.$corner.skew_hold.rpt

set done [open $out/$mode.$corner.done w]
puts $done "mode $mode corner $corner"
close $done
