set out $::env(VIEW_DIR)
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# physical views: parasitics, netlists, the raw abstract and the supply metal
if {$::env(VIEW_STEP) eq "physical"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/vpu.spef

  write_verilog $out/vpu_physical.v
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/vpu.v

  file mkdir $out/abstract
  write_abstract_lef $out/abstract/vpu_raw.lef

  # the abstract writer gives the supplies on their top layer only, so the
  # die outline and every M8 and M9 shape of VDD and VSS go to the LEF script
  set supply [open $out/abstract/supply.txt w]
  set units [$block getDbUnitsPerMicron]
  puts $supply "units $units"
  puts $supply "die [join [[$block getDieAreaPolygon] getPoints]]"
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "views: no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        puts $supply "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $supply
  exit
}

# timing view of one mode at one corner, with only that corner's libraries loaded
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $out/vpu_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
file mkdir $out/timing
write_timing_model -library_name vpu_${mode}_$corner $out/vpu_${mode}_$corner.lib

# port budgets count from the register of each clock nearest its mean
# arrival. The model holds only the earliest and latest sinks, so that
# register's early and late insertion from the clock's pin go beside it.
# They are measured behind the ports' driving cell, as the top will drive
# the pin, because the slower edge delays every buffer of the tree
foreach line [split [read [open $::env(VIEW_DRIVER_SDC)]] "\n"] {
  if {[regexp {^\s*set_driving_cell } $line]} {
    eval $line
  }
}

proc rising_arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views: no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

proc reference_insertion {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "views: $clock has no register to count its ports from"
  }
  set pin [lindex $words $index+1]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  lassign [rising_arrival $clock $pin] early late

  # the shift clocks are divided from clk inside the block. The port's own
  # arrival is 0, and its driving cell shows at the loads of its net
  set root [expr {[get_property [get_clocks $clock] is_generated] ? "clk" : [get_full_name [get_property [get_clocks $clock] sources]]}]
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $root]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "views: the port $root drives no pin"
  }
  lassign [rising_arrival $root [lindex $loads 0]] port_early port_late
  list [format %.1f [expr {[mean_clock_arrival $clock] - ($port_early + $port_late) / 2}]] \
    [format %.1f [expr {$early - $rise - $port_early}]] [format %.1f [expr {$late - $rise - $port_late}]] \
    [get_full_name $pin]
}

set table [open $out/timing/clocks_${mode}_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $table "clock $mode $corner $clock [reference_insertion $clock]"
}

# the clock that each group of functional ports is timed on in this mode
foreach {group variable fallback} {core core_port_clock clk ring ring_port_clock ring_clk} {
  set clock [expr {[info exists ::$variable] ? [set ::$variable] : $fallback}]
  puts $table "port_clock $mode $corner $group $clock"
}
close $table
