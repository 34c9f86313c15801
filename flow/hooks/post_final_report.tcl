# parasitics once for each corner, since one read leaves the fast corner off
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
