# synthesis of a small combinational netlist, such as an ECO's new logic,
# for area with the block's libraries and the same cells barred
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
synthesize -goal area
write_netlist -flat -noattr $::env(SYNTH_OUT)/logic.v
report_cell_usage > $::env(SYNTH_OUT)/logic_cells.rpt
