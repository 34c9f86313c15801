set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells at SS, macros last since the first library sets the units
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# every flop must be DFFHQN so that the scan swap finds its SDFH twin.
# DFFHQx4 has Q, the falling-edge and set/reset flops and the latches have no twin,
# and scan flops and clock gates come only from the flow or the RTL
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# for the count by unit only: the units keep their borders, logic is still optimized across them
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT) eq "1"}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# a module built in a run of its own stays an instance here
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

# a run of a module alone has no SDC and takes the period below
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
}

# fixed period: the layout estimate puts about 1.3 ns of wire between the
# lanes and the reduction tree, which placement does not show (FLOW-042 then
# gives up the clock and maps ripple adders everywhere). 1150 ps keeps 100 ps
# for the placed wires
# a later run of a small change builds its operators as this one did
# (-like), so that its netlist can be proved against this one's layout
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -period 1150 -stages $out/stages {*}$like
write_hints $out/hints

if {$by_unit} {
  write_netlist -flat -paths $out/synth_units.v
} else {
  write_netlist $out/synth.v
  report_results > $reports/synth_results.rpt
  report_cell_usage > $reports/synth_cells.rpt
  stat > $reports/synth_stat.rpt
  report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.rpt
  report_wns > $reports/synth_wns.rpt
  report_tns > $reports/synth_tns.rpt
  report_choices > $reports/synth_choices.txt
}
