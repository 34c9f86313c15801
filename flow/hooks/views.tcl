set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# parasitics of this corner; the kit has one set of extraction rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/vpu_$corner.spef

# timing view from the functional constraints without the driving cells,
# which the view would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name vpu_$corner $out/vpu_$corner.lib

if {$corner eq "tt"} {
  write_abstract_lef $out/vpu.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $out/vpu.v
}
