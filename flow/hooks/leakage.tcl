# leakage of a stage's cells at the typical corner, which sign-off's power
# check uses; leakage needs no activity, so the report's leakage column is
# the figure. Writes one line: leakage_mw VALUE
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(LEAKAGE_SDC)
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "leakage: no total in the power report"
}
set out [open $::env(LEAKAGE_OUT) w]
puts $out "leakage_mw [format %.4f [expr {1e3 * $leakage}]]"
close $out
puts $text
