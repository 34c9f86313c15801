# SLVT swap as a step of its own on a stage's database (vt_swap_proc.tcl).
#
# Environment:
#   VT_SWAP_INPUT, VT_SWAP_OUTPUT  databases in and out
#   VT_SWAP_TAG                    the stage, for the report
#   VT_SWAP_LIBS                   slow-corner Liberty, SLVT included
#   VT_SWAP_SLVT_LEF               the SLVT cells' LEF, read if the database lacks them
#   VT_SWAP_SDC                    constraints of the session
#   VT_SWAP_PARASITICS             placement, extract (from the routed wires), or a SPEF
#   VT_SWAP_TREE_BUILT             1 once clocks are propagated through a tree
#   VT_SWAP_TARGET_PS              setup slack to reach
#   VT_SWAP_MAX_SHARE              budget, as a fraction of the counted cells
#   VT_SWAP_PATHS, VT_SWAP_ROUNDS  paths reported a round, rounds at most
#   VT_SWAP_REPORT                 the step's report
#   PLATFORM_DIR, RCX_RULES        wire RC and extraction rules

source flow/hooks/vt_swap_proc.tcl

foreach lib $::env(VT_SWAP_LIBS) {
  read_liberty $lib
}
read_db $::env(VT_SWAP_INPUT)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(VT_SWAP_SLVT_LEF)
}

set tree_built $::env(VT_SWAP_TREE_BUILT)
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(VT_SWAP_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
switch -- $::env(VT_SWAP_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extract {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(VT_SWAP_REPORT)].spef
    write_spef $spef
    read_spef $spef
  }
  default {
    read_spef $::env(VT_SWAP_PARASITICS)
  }
}

vt_swap $::env(VT_SWAP_TAG) $::env(VT_SWAP_TARGET_PS) $::env(VT_SWAP_MAX_SHARE) $::env(VT_SWAP_PATHS) \
  $::env(VT_SWAP_ROUNDS) $::env(VT_SWAP_REPORT)

write_db $::env(VT_SWAP_OUTPUT)
