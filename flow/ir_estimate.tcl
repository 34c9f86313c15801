source $::env(FLOORPLAN_DATA)

# the floorplan database, after the power grid and before placement
read_db $::env(IR_DB)
set block [ord::get_db_block]

# the platform gives M8 and M9 no resistance: M8 takes its extraction rules'
# 8.4e-3 kohm/um at the 0.04 um minimum width, M9 the 0.4 ohm a square that
# sign-off uses, above the rules' 0.356
[[ord::get_db_tech] findLayer M8] setResistance 0.336
[[ord::get_db_tech] findLayer M9] setResistance 0.4
set volts [dict get $floorplan_supply volts]

# load: the SRAMs at their accessed-every-cycle figures, and the standard
# cells as an estimate spread evenly over the tap cells, which stand on a
# regular grid over every row
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0}]
# a speed grade scales the floorplan's power density at 800 MHz to its own
# clock (IR_CLOCK_SCALE, 1.125 at 900 MHz), the SRAMs with it (the same
# energy an access), and adds the leakage that its faster cells bring
set clock_scale [expr {[info exists ::env(IR_CLOCK_SCALE)] ? $::env(IR_CLOCK_SCALE) : 1.0}]
set extra_mw [expr {[info exists ::env(IR_CELL_EXTRA_MW)] ? $::env(IR_CELL_EXTRA_MW) : 0.0}]
set cell_mw [expr {[dict get $floorplan_supply cell_mw] * $clock_scale + $extra_mw}]
set sram_mw [dict map {master mw} {fakeram_256x64 2.0 fakeram_256x128 3.5 fakeram7_256x32 1.2} {
  expr {$mw * $clock_scale}
}]
set taps {}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set mw [expr {[dict get $sram_mw $master] * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set macro_total [expr {$macro_total + $mw}]
  } elseif {[string match TAPCELL* $master] && ![string match PHY_EDGE* [$inst getName]]} {
    lappend taps [$inst getName]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
if {[llength $taps] == 0} {
  error "ir_estimate: no tap cells to carry the standard-cell load"
}
set each [expr {$cell_mw * $scale * 1e-3 / [llength $taps]}]
foreach name $taps {
  set_pdnsim_inst_power -inst $name -power $each
}

# sources: each bump's 16 um pad footprint, VDD at the supply and VSS at 0
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set out $::env(IR_OUT)
file mkdir $out
set report [open $out/ir_estimate.txt w]
set drops {}
puts $report "scale $scale"
puts $report "clock_scale $clock_scale"
puts $report "cell_extra_mw [format %.3f $extra_mw]"
foreach name {M2 M8 M9} {
  puts $report "${name}_ohm_per_square [format %.3f [[[ord::get_db_tech] findLayer $name] getResistance]]"
}
puts $report "sram_mw [format %.2f $macro_total]"
puts $report "cell_mw [format %.2f [expr {$cell_mw * $scale}]] over [llength $taps] taps"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(FLOORPLAN_DIR)/$net.vsrc -voltage_file $out/$net.voltage.csv
  set worst 0.0
  set pins 0
  set target [expr {$net eq "VDD" ? $volts : 0.0}]
  set csv [open $out/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    set drop [expr {abs($target - [lindex $fields end])}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $csv
  if {$pins == 0} {
    error "ir_estimate: no pin voltages for $net"
  }
  set pct [expr {100 * $worst / $volts}]
  lappend drops $net $pct
  puts $report "$net worst_drop_mv [format %.2f [expr {$worst * 1e3}]] pct [format %.3f $pct] pins $pins"
}

# 2.4% of the supply at the workload's power, so 3% at 1.25 times
set limit [expr {2.4 * $scale}]
puts $report "limit_pct [format %.2f $limit]"
close $report
puts [exec cat $out/ir_estimate.txt]
foreach {net pct} $drops {
  if {$pct > $limit} {
    error "ir_estimate: $net drops [format %.3f $pct]% of the supply, over [format %.2f $limit]%"
  }
}
