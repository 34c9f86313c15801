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
# may feed the four multiplexers from more than one net, the clock port's
# among them: each such net gets its own delay, with all of its loads behind
# it but those that lead to the generator's net, so that no quarter and no
# register beside a multiplexer keeps the undelayed arrival
set muxes {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set inst [$block findInst u_clock_ctrl.u_quarter_mux_${quarter}.u_mux]
  if {$inst eq "NULL"} {
    error "post_cts: no quarter multiplexer $quarter"
  }
  lappend muxes $inst
}
set root [[[lindex $muxes 0] findITerm A1] getNet]

# the tree's input pins between the clock port and the generator's net: a
# delay in front of one of them would delay the shift clocks too
set upstream {}
set net $root
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set cell [$driver getInst]
  set input [lindex [lmap term [$cell getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
  if {$input eq "" || [$input getNet] eq "NULL"} break
  lappend upstream "[$cell getName]/[[$input getMTerm] getName]"
  set net [$input getNet]
}

set groups {}
foreach inst $muxes quarter {0 1 2 3} {
  set net [[$inst findITerm A1] getNet]
  if {![dict exists $groups [$net getName]]} {
    set delayed {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {$name in $upstream} continue
      lappend delayed [get_pins $name]
    }
    dict set groups [$net getName] [dict create quarters {} delayed $delayed location [$inst getLocation] done 0 lag 1e9]
  }
  dict with groups [$net getName] {
    lappend quarters $quarter
  }
}
puts "post_cts: the quarter multiplexers hang on [dict size $groups] clk net(s)"
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl\.(count|armed|shift_q)} [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $root
}

proc late_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "post_cts: no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# shift clock N rises N clk periods after shift clock 0: that offset is
# taken off each quarter's lag
set_propagated_clock [all_clocks]
set clk_period [get_property [get_clocks clk] period]
for {set step 0} {$step <= 12} {incr step} {
  estimate_parasitics -placement
  set inserted 0
  foreach name [dict keys $groups] {
    if {[dict get $groups $name done]} continue
    set lag -1e9
    foreach quarter [dict get $groups $name quarters] {
      set mux_name u_clock_ctrl.u_quarter_mux_${quarter}.u_mux
      set quarter_lag [expr {[late_arrival [get_pins $mux_name/B1] shift_clk$quarter] - [late_arrival [get_pins $mux_name/A1] clk] - $quarter * $clk_period}]
      puts "post_cts: shift_clk$quarter reaches its multiplexer [format %.1f $quarter_lag] ps after clk"
      set lag [expr {max($lag, $quarter_lag)}]
    }
    if {$lag < 20} {
      dict set groups $name done 1
      continue
    }
    if {$lag > [dict get $groups $name lag] - 5} {
      error "post_cts: the delay in front of quarter(s) [dict get $groups $name quarters] left the lag at [format %.1f $lag] ps"
    }
    dict set groups $name lag $lag
    if {$step == 12} continue
    lassign [dict get $groups $name location] mux_x mux_y
    insert_buffer -buffer_cell $::env(SMALL_CLOCK_BUFFER) -load_pins [dict get $groups $name delayed] \
      -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
      -buffer_name clk_mux_delay -net_name clk_mux_delay
    incr inserted
  }
  if {!$inserted} break
}
dict for {name group} $groups {
  if {![dict get $group done]} {
    error "post_cts: quarter(s) [dict get $group quarters] still lag clk after 12 delays"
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
