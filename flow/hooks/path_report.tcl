set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(REPORT_OUT)
set count $::env(PATH_COUNT)
source [file dirname [info script]]/load_corner.tcl

# setup at the slow corner, hold at the fast one
set format {-format full_clock_expanded -fields {input_pin} -digits 2 -no_line_splits}
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$format \
    > $out/$mode.$corner.setup.rpt
} else {
  report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$format \
    > $out/$mode.$corner.hold.rpt
}

# shift hold by capturing clock, each against its own tree
if {$corner eq "fast" && [llength $::env(SHIFT_CLOCKS)]} {
  foreach name $::env(SHIFT_CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
      error "path report: no clock $name in mode $mode"
    }
    report_checks -path_delay min -to $clock -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
      {*}$format > $out/$mode.$corner.hold.$name.rpt
  }
  source [file dirname [info script]]/clock_sinks.tcl
  write_clock_sinks $out/$mode.$corner.sinks.csv
}

set done [open $out/$mode.$corner.done w]
puts $done "mode $mode corner $corner"
close $done
