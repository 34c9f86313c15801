set out $::env(ECO1_DIR)
file mkdir $out
source $::env(ECO1_CELLS)

read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each net's pins with their cells and places, to find the nets to route again
proc net_pins {} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc marker_count {} {
  set category [$::block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "eco1: the database holds no markers of the router"
  }
  $category getMarkerCount
}

# release 1.0 as it stands
set frozen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
set markers_before [marker_count]
puts "eco1: [dict size $frozen] instances of release 1.0, $markers_before router markers"

remove_fillers
source flow/hooks/pre_global_route.tcl

# the router writes this report only where tracks overflow
set congestion $out/congestion.rpt
file delete $congestion
global_route -start_incremental -congestion_report_file $congestion

# new flip-flops: the scan flop of their neighbours, clocked from the leaf
# net of their own unit's registers
set lanes 8
set flops {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set flops $lane [list "g_lane\[$lane\].u_requant.clipped\$_DFF_P_" "g_lane\[$lane\].u_requant.q\[0\]\$_DFF_P_" \
    [expr {$lane % 4}]]
}
dict set flops saturated [list "u_config.status_saturated\$_DFFE_PP_" "u_config.status_error\$_DFFE_PP_" 3]

set added {}
set flop_insts {}
set qn_nets {}
set d_nets {}
dict for {key flop} $flops {
  lassign $flop name reference quarter
  set reference_inst [find_inst $reference]
  # the database keeps the netlist's escaped brackets in every name
  set inst [odb::dbInst_create $block [$reference_inst getMaster] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  connect $inst CLK [pin_net $reference CLK]
  connect $inst SE [pin_net $reference SE]
  set qn [new_net "eco1_[string map {[ _ ] _ . _ \$ _} $name]_qn"]
  connect $inst QN $qn
  set d [new_net "eco1_[string map {[ _ ] _ . _ \$ _} $name]_d"]
  connect $inst D $d
  lassign [center $reference_inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set flop_insts $key $inst
  dict set qn_nets $key $qn
  dict set d_nets $key $d
  lappend added $inst
}

# inputs of the new logic: nets of release 1.0's registers, mostly their
# inverted outputs, and of the new flip-flops
set inputs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set requant "g_lane\[$lane\].u_requant"
  for {set bit 0} {$bit < 19} {incr bit} {
    dict set inputs "product_n\[[expr {19 * $lane + $bit}]\]" [pin_net "$requant.s1_product\[$bit\]\$_DFF_P_" QN]
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    dict set inputs "exponent_n\[[expr {9 * $lane + $bit}]\]" [pin_net "$requant.s1_exponent\[$bit\]\$_DFF_P_" QN]
  }
  dict set inputs "sign_n\[$lane\]" [pin_net "$requant.s1_sign\$_DFF_P_" QN]
  dict set inputs "clipped_n\[$lane\]" [dict get $qn_nets $lane]
}
dict set inputs saturated_n [dict get $qn_nets saturated]
dict set inputs write_valid_n [pin_net "u_ctrl_pipe.valid\[12\]\$_DFF_P_" QN]
dict set inputs write_enable_n [pin_net "u_ctrl_pipe.g_stage\[12\].g_write.data\[13\]\$_DFF_P_" QN]
dict set inputs write_int8_n [pin_net "u_ctrl_pipe.g_stage\[12\].g_write.data\[2\]\$_DFF_P_" QN]
dict set inputs reset_stage_n [pin_net "u_clock_ctrl.u_core_reset_sync.stage4\$_DFF_P_" QN]
dict set inputs accept [pin_net "u_config.u_response_gate.u_icg" ENA]
dict set inputs ring_write_n [pin_net "u_ring_node.g_byte\[1\].value\[7\]\$_DFFE_PP_" QN]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs "ring_addr_n\[$bit\]" [pin_net "u_ring_node.g_byte\[2\].value\[$bit\]\$_DFF_P_" QN]
}
dict set inputs ring_wdata_2_n [pin_net "u_ring_node.g_byte\[3\].value\[2\]\$_DFF_P_" QN]

# test_mode from its input buffer, which is the port's only load
set port_net [[$block findBTerm test_mode] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "eco1: test_mode has [llength $port_loads] loads, one input buffer expected"
}
set buffer [[lindex $port_loads 0] getInst]
set buffered {}
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffered [$iterm getNet]
  }
}
if {$buffered eq "" || $buffered eq "NULL"} {
  error "eco1: the test_mode buffer [$buffer getName] drives no net"
}
dict set inputs test_mode $buffered

# outputs: the new flip-flops' data, and three response register inputs
# that now pass through the new logic
set outputs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set outputs "clip\[$lane\]" [dict get $d_nets $lane]
}
dict set outputs saturated_next [dict get $d_nets saturated]
foreach bit {2 8 9} {
  set register [find_inst "u_config.core_rdata\[$bit\]\$_DFF_P_"]
  set d_pin [$register findITerm D]
  dict set inputs rdata_$bit [$d_pin getNet]
  $d_pin disconnect
  set next [new_net "eco1_rdata_${bit}_next"]
  $d_pin connect $next
  dict set outputs rdata_${bit}_next $next
}

# every port bit of the new logic is mapped
foreach port $eco1_ports {
  lassign $port name direction width
  set bits [list $name]
  if {$width > 1} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    if {$direction eq "input" && ![dict exists $inputs $bit] || $direction eq "output" && ![dict exists $outputs $bit]} {
      error "eco1: port bit $bit of the new logic is not mapped"
    }
  }
}

# gates of the new logic
set internal {}
set gates {}
foreach cell $eco1_cells {
  lassign $cell name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $block $master_object "eco1[string trimright $name _]"]
  foreach {pin net_name} $pins {
    if {[dict exists $inputs $net_name]} {
      set net [dict get $inputs $net_name]
    } elseif {[dict exists $outputs $net_name]} {
      set net [dict get $outputs $net_name]
    } else {
      if {![dict exists $internal $net_name]} {
        dict set internal $net_name [new_net "eco1_net[string trim $net_name _]"]
      }
      set net [dict get $internal $net_name]
    }
    connect $inst $pin $net
  }
  lappend gates $inst
  lappend added $inst
}
puts "eco1: [llength $added] cells added, [dict size $internal] internal nets"

# scan: each new flop joins the shortest chain of its quarter's shift clock,
# after that chain's flop nearest to it. SDFH has only QN, so the bit
# inverts at every flop and the record's inversion is the position's parity
set chains {}
set chain_header {}
set chain_record [open $::env(ECO1_CHAINS_IN)]
foreach line [split [read $chain_record] \n] {
  if {[string match "#*" $line]} {
    lappend chain_header $line
  } elseif {[regexp {^chain (\d+) (\S+) (\S+) shift_clk(\d) (\d+)$} $line -> chain scan_in scan_out clock length]} {
    dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out clock $clock length $length flops {}]
  } elseif {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name inverted]} {
    set flops_of [dict get $chains $chain flops]
    if {$position != [llength $flops_of] || $inverted != $position % 2} {
      error "eco1: chain record line '$line' is out of order or not inverted by parity"
    }
    dict set chains $chain flops [concat $flops_of [list [string map {\\ {}} $name]]]
  } elseif {[string trim $line] ne ""} {
    error "eco1: cannot read chain record line '$line'"
  }
}
close $chain_record

set stitched {}
dict for {key inst} $flop_insts {
  lassign [dict get $flops $key] name reference quarter
  set candidates {}
  foreach chain [lsort -integer [dict keys $chains]] {
    if {[dict get $chains $chain clock] == $quarter} {
      lappend candidates $chain
    }
  }
  set chain [lindex [lsort -command {apply {{a b} {
    expr {[llength [dict get $::chains $a flops]] - [llength [dict get $::chains $b flops]]}
  }}} $candidates] 0]
  set members [dict get $chains $chain flops]
  lassign [center $inst] x y
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    lassign [center [find_inst [lindex $members $position]]] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set successor [find_inst [lindex $members [expr {$best + 1}]]]
  set si [$successor findITerm SI]
  set link [$si getNet]
  $si disconnect
  connect $inst SI $link
  $si connect [dict get $qn_nets $key]
  dict set chains $chain flops [linsert $members [expr {$best + 1}] $name]
  lappend stitched [list $name $chain [expr {$best + 1}] [lindex $members $best] \
    [format %.1f [expr {$best_distance / 1000.0}]]]
}

set chain_out [open $::env(ECO1_CHAINS_OUT) w]
foreach line $chain_header {
  puts $chain_out $line
}
set lengths {}
dict for {chain fields} $chains {
  set members [dict get $fields flops]
  lappend lengths [llength $members]
  puts $chain_out "chain $chain [dict get $fields scan_in] [dict get $fields scan_out] shift_clk[dict get $fields clock] [llength $members]"
  set position 0
  foreach name $members {
    puts $chain_out "$chain $position [string map {\[ \\\[ \] \\\]} $name] [expr {$position % 2}]"
    incr position
  }
}
close $chain_out
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "eco1: chains from $shortest to $longest flops, more than 5% apart"
}

# places: each gate at the mean of the cells it connects to, the flops at
# their unit's register, then legalized with release 1.0 locked
proc connected_centers {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[string match "eco1_*" [$net getName]]} {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $placed [$other_inst getName]] || ![string match "eco1*" [$other_inst getName]]} {
          lappend points [center $other_inst]
        }
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend points [center [$other getInst]]
        }
      }
    }
  }
  return $points
}

set placed {}
dict for {key inst} $flop_insts {
  dict set placed [$inst getName] 1
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $gates {
    set points [connected_centers $inst $placed]
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point point_x point_y
      incr sum_x $point_x
      incr sum_y $point_y
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $gates {
  if {![dict exists $placed [$inst getName]]} {
    error "eco1: no place found for [$inst getName]"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nothing of release 1.0 moved or changed its cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  lassign [dict get $frozen $name] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco1: $name of release 1.0 moved or changed"
  }
}

# nets whose pins changed or moved are routed again
set touched {}
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
puts "eco1: incremental global route"
global_route -end_incremental -verbose
puts "eco1: incremental global route done"
if {[file exists $congestion]} {
  error "eco1: the incremental global route left overflow, see $congestion"
}

# a pin without access point (DRT-1231) can stop the router on a net that was
# not touched: its instance's nets lose their wires and the route runs again
set tries 0
while {[catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]} {
  if {[incr tries] > 3 || ![regexp {No access point for (\S+)/[^/\s]+} $message -> name]} {
    error $message
  }
  set inst [$block findInst [string trimright $name .]]
  if {$inst eq "NULL"} {
    error $message
  }
  puts "eco1: no access to a pin of [$inst getName], its nets are routed again"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
set markers_after [marker_count]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the repair stage that follows may only add buffers: release 1.0's cells
# keep their sizes
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(ECO1_OUTPUT)

set changes [open $out/changes.txt w]
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
close $changes

set report [open $out/eco1_report.txt w]
puts $report "functional ECO of [file tail $::env(ECO1_INPUT)], written as [file tail $::env(ECO1_OUTPUT)]"
puts $report ""
puts $report "cells"
puts $report "  added  [llength $added] ([dict size $flop_insts] flip-flops, [llength $gates] gates)"
puts $report "  nets routed again  [llength $touched]"
puts $report ""
puts $report "scan"
foreach entry $stitched {
  lassign $entry name chain position after distance
  puts $report "  $name: chain $chain position $position, after $after ($distance um)"
}
puts $report "  chain lengths $shortest to $longest"
puts $report ""
puts $report "router markers"
puts $report "  before  $markers_before"
puts $report "  after   $markers_after"
close $report

if {$markers_after > 0} {
  error "eco1: the router left $markers_after markers, see $out/drc.rpt"
}
