set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# SRAM clocks on the register tree. Each SRAM gets a buffer of its own beside
# the leaf buffer of its quarter's tree that stands nearest its clock pin, fed
# from that leaf buffer's input, so that it is clocked with the registers that
# talk to it. Joining the leaf net itself would hang the SRAM's long wire on
# the leaf's registers and slow their clock edges
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  set frontier [list [list [$block findNet $root_name] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      set leaf 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell [$load getInst]
        if {[is_tree_cell $cell]} {
          set output [lindex [lmap term [$cell getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
          set parity [expr {[string match *INV* [[$cell getMaster] getName]] ? 1 - $inversions : $inversions}]
          if {[$output getNet] ne "NULL"} { lappend next [list [$output getNet] $parity] }
        } else {
          set leaf 1
        }
      }
      if {!$leaf || $inversions} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
      if {[$driver getInst] in $sram_buffers} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set frontier $next
  }
  if {$best eq ""} {
    error "post_cts: no leaf buffer of $root_name for $name"
  }
  set leaf_buffer [$best getInst]
  set feed [[lindex [lmap term [$leaf_buffer getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
  regsub -all {[^A-Za-z0-9_]} $name _ label
  set buffer [odb::dbInst_create $block $sram_buffer ${label}_clock_buffer]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  set clock_net [odb::dbNet_create $block ${label}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  puts "post_cts: $name clk from its own buffer beside [$leaf_buffer getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
global_connect

# the shift clocks against clk at the quarter multiplexers. The generator's
# registers move to the root of the clk tree, and buffers delay the rest of
# the tree behind them until both clocks reach the multiplexers together.
# Otherwise every shift clock lags clk by the whole tree. The tree builder
# may feed the four multiplexers from different nets, the clock port's among
# them (r31-mends, r33-reset-hold): all four first move onto quarter 0's
# net, so that one delay serves them all and the quarters stay in step
set muxes {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set inst [$block findInst u_clock_ctrl.u_quarter_mux_${quarter}.u_mux]
  if {$inst eq "NULL"} {
    error "post_cts: no quarter multiplexer $quarter"
  }
  lappend muxes $inst
}
set root [[[lindex $muxes 0] findITerm A1] getNet]
set moved 0
foreach inst $muxes {
  set term [$inst findITerm A1]
  if {[$term getNet] eq $root} continue
  $term disconnect
  $term connect $root
  incr moved
}
puts "post_cts: $moved quarter multiplexer(s) moved onto quarter 0's clk net [$root getName]"
set delayed {}
foreach load [$root getITerms] {
  if {[$load isOutputSignal]} continue
  lappend delayed [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
}
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl\.(count|armed|shift_q)} [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $root
}
lassign [[lindex $muxes 0] getLocation] mux_x mux_y

proc late_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "post_cts: no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# shift clock N rises N clk periods after shift clock 0: that offset is
# taken off each quarter's lag, and the worst quarter decides
set_propagated_clock [all_clocks]
set clk_period [get_property [get_clocks clk] period]
set aligned 0
set last_lag 1e9
for {set step 0} {$step <= 12} {incr step} {
  estimate_parasitics -placement
  set lag -1e9
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set mux_name u_clock_ctrl.u_quarter_mux_${quarter}.u_mux
    set quarter_lag [expr {[late_arrival [get_pins $mux_name/B1] shift_clk$quarter] - [late_arrival [get_pins $mux_name/A1] clk] - $quarter * $clk_period}]
    puts "post_cts: shift_clk$quarter reaches its multiplexer [format %.1f $quarter_lag] ps after clk"
    set lag [expr {max($lag, $quarter_lag)}]
  }
  if {$lag < 20} {
    set aligned 1
    break
  }
  if {$lag > $last_lag - 5} {
    error "post_cts: a delay in front of the multiplexers left the lag at [format %.1f $lag] ps"
  }
  set last_lag $lag
  if {$step == 12} break
  insert_buffer -buffer_cell $::env(SMALL_CLOCK_BUFFER) -load_pins $delayed \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name clk_mux_delay -net_name clk_mux_delay
}
if {!$aligned} {
  error "post_cts: the shift clocks still lag clk after 12 delays"
}

# the core reset synchronizer drives the port gates, so its registers count
# among the port registers, whose clock must arrive within 5% of the period
# of the mean. The tree builder balances them against the multiplexers'
# inputs, before the delay above, and they may hang on another net than
# quarter 0's. Where they arrive over 20 ps before the registers behind the
# multiplexers, buffers on their own clock pins delay them
proc quarter_registers {mux count} {
  set frontier [list [[$mux findITerm Y] getNet]]
  set found {}
  while {[llength $frontier] && [llength $found] < $count} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {[[$term getMTerm] getName] eq "CLK" && [llength $found] < $count} {
          lappend found [get_pins [$inst getName]/CLK]
        }
      }
    }
    set frontier $next
  }
  return $found
}
set sync_pins {}
set stage4 ""
foreach inst [$block getInsts] {
  if {![string match u_clock_ctrl.u_core_reset_sync.* [$inst getName]]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  dict lappend sync_pins [[$term getNet] getName] $pin
  if {[string match u_clock_ctrl.u_core_reset_sync.stage4* [$inst getName]]} {
    set stage4 $pin
  }
}
if {![dict size $sync_pins] || $stage4 eq ""} {
  error "post_cts: no registers of the core reset synchronizer"
}
for {set step 0} {$step <= 12} {incr step} {
  estimate_parasitics -placement
  set arrivals {}
  foreach mux $muxes {
    foreach pin [quarter_registers $mux 48] {
      lappend arrivals [late_arrival $pin clk]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set early [expr {$median - [late_arrival $stage4 clk]}]
  puts "post_cts: the core reset synchronizer's clock [format %.1f $early] ps before the quarters' median ([llength $arrivals] registers)"
  if {$early < 20} break
  if {$step == 12} {
    error "post_cts: the core reset synchronizer still [format %.1f $early] ps early after 12 delays"
  }
  dict for {net pins} $sync_pins {
    insert_buffer -buffer_cell $::env(SMALL_CLOCK_BUFFER) -load_pins $pins \
      -buffer_name reset_sync_delay -net_name reset_sync_delay
  }
}
detailed_placement

# clock nets that still reach registers straight from their port get one buffer,
# because the tree builder leaves a clock of ten registers or fewer unbuffered
foreach port {clk ring_clk} {
  set net [$block findNet $port]
  set registers {}
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
      lappend registers $load
    }
  }
  if {![llength $registers]} continue
  set pins [lmap load $registers { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
  insert_buffer -buffer_cell $::env(SMALL_CLOCK_BUFFER) -load_pins $pins \
    -buffer_name ${port}_register_buffer -net_name ${port}_registers
  puts "post_cts: $port drove [llength $registers] registers unbuffered; one buffer added"
}

# port budgets from the built tree, then repair in every mode at both corners.
# the flow's SDC leaves scan_en and test_mode free, so shift paths get hold repair too
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the speed grade mends setup by swapping cells on its failing paths to SLVT
# (vt_swap_proc.tcl), and the flow's repair then fixes hold alone, so that
# it spends no area on setup
if {[info exists ::env(VT_SWAP_CTS_PS)]} {
  source flow/hooks/vt_swap_proc.tcl
  vt_swap cts $::env(VT_SWAP_CTS_PS) $::env(VT_SWAP_MAX_SHARE) $::env(VT_SWAP_PATHS) $::env(VT_SWAP_ROUNDS) \
    $::env(VT_SWAP_CTS_REPORT)
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
