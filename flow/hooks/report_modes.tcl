set mode $::env(TIMING_MODE)
set out $::env(TIMING_DIR)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary first, so that a missing figure shows as a missing line
set summary [open $out/$mode.summary w]
puts $summary "mode $mode"
puts $summary "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $summary "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {fanout} -digits 1 > $out/$mode.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -digits 1 > $out/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$mode.electrical.rpt
