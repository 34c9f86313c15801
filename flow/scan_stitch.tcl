set ::scan_block [ord::get_db_block]
set block $::scan_block
set db [ord::get_db]
set chains_per_clock 4
set ::scan_band_height [expr {10.0 * [$block getDbUnitsPerMicron]}]

# the stock step skips its placement when every pin is placed, and the
# stitch goes by location, so place once here in that case
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst isCore] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::info FLW 110 "scan stitch: $unplaced cells unplaced, running a placement first"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock controller and the buffers that define the shift clocks
set mux_names [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_quarter_mux_0.u_mux $name]} continue
  set name
}]
set ::scan_controller [string range [lindex $mux_names 0] 0 end-[string length u_quarter_mux_0.u_mux]]
set controller $::scan_controller

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_pin {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 111 "scan stitch: [$inst getName] has no net on $name"
  }
  return [$pin getNet]
}

# shift clock index behind a shift-clock buffer
proc shift_index {net} {
  set controller $::scan_controller
  set pin [driver_of $net]
  if {$pin ne "NULL" && [regexp "^[string map {. \\.} $controller]u_shift_buf_(\[0-3\])\$" [[$pin getInst] getName] -> index]} {
    return $index
  }
  utl::error FLW 112 "scan stitch: [$net getName] does not come from a shift-clock buffer"
}

# the quarter and domain of a clock net: back through buffers and clock gates to a quarter or ring multiplexer
proc clock_source {net} {
  set controller $::scan_controller
  if {[dict exists $::scan_clock_sources [$net getName]]} {
    return [dict get $::scan_clock_sources [$net getName]]
  }
  set pin [driver_of $net]
  if {$pin eq "NULL"} {
    utl::error FLW 113 "scan stitch: clock net [$net getName] has no driver"
  }
  set inst [$pin getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp "^[string map {. \\.} $controller]u_quarter_mux_(\[0-3\])\\.u_mux\$" $name -> quarter]} {
    set source [list $quarter core]
  } elseif {$name eq "${controller}u_ring_mux.u_mux"} {
    set source [list [shift_index [input_pin $inst B1]] ring]
  } elseif {[string match ICG* $master]} {
    set source [clock_source [input_pin $inst CLK]]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set source [clock_source [input_pin $inst A]]
  } else {
    utl::error FLW 114 "scan stitch: clock net [$net getName] comes from $name ($master)"
  }
  dict set ::scan_clock_sources [$net getName] $source
  return $source
}

# the clock domain of any flop: core or ring, by its quarter multiplexer or its clock port
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach port [$net getBTerms] {
    return [expr {[$port getName] eq "ring_clk" ? "ring" : "core"}]
  }
  return [lindex [clock_source $net] 1]
}

# the flops in the data cone of a pin, through at most three cells of logic
proc flops_behind {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set pin [driver_of $net]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# the one data pin that a flop's output reaches through buffers and inverters alone, or NULL
proc lone_sink {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set sinks [lmap pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set pin
    }]
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        return NULL
      }
      continue
    }
    return $sink
  }
  return NULL
}

# scan flops by quarter
set ::scan_clock_sources {}
set flops {}
set quarters {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_source [input_pin $inst CLK]] quarter domain
  dict set flops $inst [list $quarter $domain]
  dict lappend quarters $quarter $inst
}

# flops that take data, through little logic, from a flop of the other domain, among them
# every synchronizer's first stage
set first_stage {}
dict for {inst source} $flops {
  foreach from [flops_behind [input_pin $inst D]] {
    if {[domain_of $from] ni [list "" [lindex $source 1]]} {
      dict set first_stage $inst 1
    }
  }
}

# a flop whose output feeds only the data pin of the next flop in its quarter
# is kept right before it, so that a synchronizer's first stage drives nothing else
set follower {}
set has_leader {}
dict for {inst source} $flops {
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} continue
  set sink [lone_sink $out]
  if {$sink eq "NULL"} continue
  set next [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![dict exists $flops $next] || $next eq $inst} continue
  if {[lindex [dict get $flops $next] 0] ne [lindex $source 0] || [dict exists $has_leader $next]} continue
  dict set follower $inst $next
  dict set has_leader $next 1
}

proc snake_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $::scan_band_height)}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

# one snake through the block for each quarter, cut into four chains of equal length
set chains {}
foreach quarter {0 1 2 3} {
  if {![dict exists $quarters $quarter]} {
    utl::error FLW 115 "scan stitch: no flops on shift_clk$quarter"
  }
  set heads {}
  foreach inst [dict get $quarters $quarter] {
    if {![dict exists $has_leader $inst]} {
      lappend heads [list {*}[snake_key $inst] $inst]
    }
  }
  set order {}
  set unit_end {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $heads]] {
    set inst [lindex $entry 2]
    while {1} {
      lappend order $inst
      if {![dict exists $follower $inst]} break
      set inst [dict get $follower $inst]
    }
    dict set unit_end [expr {[llength $order] - 1}] 1
  }
  if {[llength $order] != [llength [dict get $quarters $quarter]]} {
    utl::error FLW 116 "scan stitch: the order of quarter $quarter lost flops"
  }

  set total [llength $order]
  set start 0
  for {set part 0} {$part < $chains_per_clock} {incr part} {
    set target [expr {round(double($total) * ($part + 1) / $chains_per_clock)}]
    set cut $target
    if {$part < $chains_per_clock - 1} {
      for {set offset 0} {$offset < 64} {incr offset} {
        set best ""
        foreach candidate [list [expr {$target + $offset}] [expr {$target - $offset}]] {
          set last [expr {$candidate - 1}]
          if {$last <= $start || $candidate >= $total} continue
          if {[dict exists $first_stage [lindex $order $last]]} continue
          if {$offset < 16 && ![dict exists $unit_end $last]} continue
          set best $candidate
          break
        }
        if {$best ne ""} {
          set cut $best
          break
        }
      }
    }
    lappend chains [list $quarter [lrange $order $start [expr {$cut - 1}]]]
    set start $cut
  }
}

# no chain ends on a flop fed from the other domain, such as a synchronizer's first stage
set crossing_ends {}
foreach chain $chains {
  set last [lindex $chain 1 end]
  if {[dict exists $first_stage $last]} {
    lappend crossing_ends [$last getName]
  }
}
if {[llength $crossing_ends]} {
  utl::error FLW 121 "scan stitch: chains end on flops fed from the other domain: $crossing_ends"
}

# lengths within 5% of each other
set lengths [lmap chain $chains { llength [lindex $chain 1] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || ($longest - $shortest) > 0.05 * $shortest} {
  utl::error FLW 117 "scan stitch: chain lengths $lengths are not within 5% of each other"
}

proc port_net {name} {
  set block $::scan_block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 118 "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc remove_if_unused {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [port_net scan_en]
set definition [open $::env(SCAN_REPORTS)/scan_chains.txt w]
puts $definition "# chain scan_in scan_out shift_clock length"
puts $definition "# then one line a flop: chain position instance inverted, instance names as the DEF writes them"
puts $definition "# inverted 1: the register holds the complement of the bit that entered at scan_in."
puts $definition "# scan_out is the complement of the last register while scan_en is high, and low otherwise."
set index 0
foreach chain $chains {
  lassign $chain quarter members
  set scan_in [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]

  set previous $scan_in
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out stays low outside shift, as the RTL's tie keeps it, so the last
  # register (a data register without reset) never shows at the port
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set previous [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $previous

  # the tie comes off and the gate drives the port through a buffer
  set driver [driver_of $scan_out]
  if {$driver ne "NULL"} {
    set tie_or_buffer [$driver getInst]
    if {[string match BUF* [[$tie_or_buffer getMaster] getName]]} {
      set source [[$tie_or_buffer findITerm A] getNet]
      [$tie_or_buffer findITerm A] disconnect
      [$tie_or_buffer findITerm A] connect $previous
      set tie [driver_of $source]
      if {$tie ne "NULL"} {
        remove_if_unused [$tie getInst]
      }
    } else {
      $driver disconnect
      remove_if_unused $tie_or_buffer
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $scan_out
    }
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
  }

  puts $definition "chain $index scan_in\[$index\] scan_out\[$index\] shift_clk$quarter [llength $members]"
  set position 0
  foreach inst $members {
    puts $definition "$index $position [$inst getName] [expr {$position % 2}]"
    incr position
  }
  incr index
}
close $definition

# the new gates and buffers onto the supply nets
global_connect

# every SE on scan_en, every SI stitched
set loose {}
dict for {inst source} $flops {
  foreach pin {SE SI} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend loose "[$inst getName]/$pin"
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 119 "scan stitch: unconnected scan pins [lrange $loose 0 9]"
}

set report [open $::env(SCAN_REPORTS)/scan_stitch.rpt w]
puts $report "chains [llength $chains]"
puts $report "lengths $lengths"
puts $report "spread [format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]%"
puts $report "flops_fed_across_domains [dict size $first_stage]"
puts $report "chains_ending_on_them [llength $crossing_ends]"
close $report
utl::info FLW 120 "scan stitch: [llength $chains] chains, lengths $lengths"
