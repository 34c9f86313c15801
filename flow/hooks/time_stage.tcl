set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# the tree is built, so port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(STAGE_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set summary [open $out/$mode.$corner.summary w]
puts $summary "mode $mode corner $corner"
puts $summary "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $summary "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"

# hold across the two clocks, which capture times
if {$mode eq "capture"} {
  foreach {launch capture} {clk ring_clk ring_clk clk} {
    set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq {}} {
      puts $summary "hold_${launch}_to_${capture} paths 0"
    } else {
      puts $summary "hold_${launch}_to_${capture} paths [llength $ends] worst_ps [format %.1f $worst]"
    }
  }
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 \
  > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 \
  > $out/$mode.$corner.hold.rpt
report_clock_skew -digits 1 > $out/$mode.$corner.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$mode.$corner.electrical.rpt
