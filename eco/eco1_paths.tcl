set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(REPORT_OUT)
source flow/hooks/load_corner.tcl

# the paths that the ECO made: into the clip flags, into the saturation
# flag and from the clip flags to it, through the read data of STATUS and ID,
# and the new scan links. Slack in the SDC's unit, ps
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set groups [list \
  "clip flags" [get_pins {g_lane*.u_requant.clipped$_DFF_P_/D}] \
  "saturation flag" [get_pins {u_config.status_saturated$_DFFE_PP_/D}] \
  "clip to flag" [get_pins {u_config.status_saturated$_DFFE_PP_/D}] \
  "read data" [get_pins {u_config.core_rdata[2]$_DFF_P_/D u_config.core_rdata[8]$_DFF_P_/D u_config.core_rdata[9]$_DFF_P_/D}] \
  "scan links" [get_pins {g_lane*.u_requant.clipped$_DFF_P_/SI u_config.status_saturated$_DFFE_PP_/SI}]]

set summary [open $out/$mode.$corner.eco1.txt w]
set format {-format full_clock_expanded -fields {input_pin} -digits 2 -no_line_splits}
foreach {name pins} $groups {
  if {[llength $pins] == 0} {
    error "eco1 paths: no pins for $name"
  }
  set from {}
  if {$name eq "clip to flag"} {
    set from [list -from [get_pins {g_lane*.u_requant.clipped$_DFF_P_/CLK}]]
  }
  set paths [find_timing_paths -path_delay $delay {*}$from -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary [format "%-8s %-5s %-6s %-16s %s" $mode $corner $check $name "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $summary [format "%-8s %-5s %-6s %-16s %8.1f ps  %s -> %s" $mode $corner $check $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $delay {*}$from -to $pins -group_path_count 1 {*}$format >> $out/$mode.$corner.eco1.rpt
}
close $summary
