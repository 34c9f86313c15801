set mode $::env(TIMING_MODE)
set tag $::env(TIMING_TAG)
set out $::env(TIMING_DIR)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)

# the constraints, between marks so that their warnings can be found in the log
puts "constraints begin $tag"
read_sdc $::env(TIMING_SDC)
puts "constraints end $tag"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the flow's own SDC reaches the quarter clocks with both the functional and the shift clocks
set checks {-unconstrained_endpoints -no_output_delay -no_clock -generated_clocks -loops}
if {$mode ne "flow"} {
  lappend checks -multiple_clock
}
check_setup -verbose {*}$checks > $out/$tag.check_setup.rpt

# summary first, so that a missing figure shows as a missing line
set summary [open $out/$tag.summary w]
puts $summary "mode $mode"
puts $summary "corner $::env(TIMING_CORNER)"
puts $summary "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $summary "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"

# instance area and count, macros included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
puts $summary "area_um2 [format %.0f $area]"
puts $summary "cells $cells"

# capture pulses clk and ring_clk apart, so the crossings keep their hold
# checks there (Clocking, Test protocol). A cut check stops the flow
if {$mode eq "capture"} {
  foreach {launch capture} {clk ring_clk ring_clk clk} {
    set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 100000 -endpoint_path_count 1]
    puts $summary "hold_paths_${launch}_to_${capture} [llength $ends]"
    if {[llength $ends] == 0} {
      close $summary
      error "capture: no hold check from $launch to $capture"
    }
  }
}
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {fanout} -digits 1 > $out/$tag.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -digits 1 > $out/$tag.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$tag.electrical.rpt
