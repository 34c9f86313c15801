source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps [dict get $floorplan_supply straps]
set m9 [dict get $straps M9]
set m8 [dict get $straps M8]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M9, via stacks from the rails to M9; the
# stacks' cuts are split so that M3 to M5 keep single cuts, and V6 and V8
# cuts stand 0.114 um apart, since the kit's DRC deck rejects the default
# arrays there
set core [dict get $floorplan_core]
# the plan gives strap centres, which is what -offset places
set m9_offset [expr {min([dict get $m9 VDD], [dict get $m9 VSS]) - [dict get $core x0]}]
set m9_first [expr {[dict get $m9 VDD] < [dict get $m9 VSS] ? "POWER" : "GROUND"}]
set m9_gap [expr {abs([dict get $m9 VSS] - [dict get $m9 VDD])}]
set m9_gap [expr {min($m9_gap, [dict get $m9 pitch] - $m9_gap)}]
set m9_spacing [expr {$m9_gap - [dict get $m9 width]}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width [dict get $m9 width] -pitch [dict get $m9 pitch] \
  -spacing $m9_spacing -offset $m9_offset -starts_with $m9_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 \
  -split_cuts {M3 0.6 M4 0.6 M5 0.6 M6 0.6 M7 0.6 M8 0.6}

# SRAMs: their M4 supply stripes straight up to the M9 straps, since an SRAM
# draws up to 5 mA through the few stacks above it. Each array is at most six
# cuts across, so its landings on M7 stay 0.602 um wide, under M7's 0.64 um
# maximum; a full array under a 0.96 um strap lands eight cuts (0.83 um)
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -macro -cells $sram_masters -name sram -voltage_domains CORE \
  -halo [list [dict get $floorplan_macro_halo x] [dict get $floorplan_macro_halo y]] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 6
pdngen

# an SRAM's stripes of one net are joined inside it, so only every other
# stripe keeps its stacks. Each stack's M6 landing takes about three of the
# six M6 tracks over a stripe, and M6 is the only horizontal layer that
# crosses a bank, where the read data of the tile banks and the lane
# results pass over; with a stack on every stripe, global routing left
# overflow over T0 and at S1's corner
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set stripes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M4"} {
            lappend stripes [list [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}] \
              [expr {([$shape yMax] - [$shape yMin]) / 2}]]
          }
        }
      }
    }
    set dropped {}
    foreach stripe [lsort -integer -index 0 $stripes] {
      if {[incr index($net_name,[$inst getName])] % 2 == 0} {
        lappend dropped $stripe
      }
    }
    # the stacks' vias and their landing patches on M5 to M7
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && ([lsearch -exact {M5 M6 M7} [[$shape getTechLayer] getName]] < 0
                                || [$shape getDY] > $dbu || [$shape getDX] > $dbu)} {
          continue
        }
        set x_mid [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y_mid [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x_mid < [$box xMin] || $x_mid > [$box xMax] || $y_mid < [$box yMin] || $y_mid > [$box yMax]} {
          continue
        }
        foreach stripe $dropped {
          lassign $stripe stripe_y stripe_half
          if {abs($y_mid - $stripe_y) <= $stripe_half} {
            odb::dbSBox_destroy $shape
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "pdn: $removed shapes of SRAM stacks removed from every other stripe"

# M8 straps over every M2 rail of the same net, for current across the M9
# straps, narrow enough to clear the other net's via stacks; they are drawn
# here and joined to M9 in a second pass, because a grid that holds M8
# straps makes no via stacks through M8
set m2_layer [[ord::get_db_tech] findLayer M2]
set m8_layer [[ord::get_db_tech] findLayer M8]
set half [expr {round([dict get $m8 width] * $dbu / 2)}]
set half_sram [expr {round([dict get $m8 sram_width] * $dbu / 2)}]
set drawn 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
      }
    }
  }

  # and over every M4 supply stripe of the SRAMs, which have no rows above
  # them and would otherwise cut the M8 mesh for up to 84 um; these run on
  # into the keep-out, short of the rows, to join the straps of an abutting
  # SRAM
  set sram_stripes {}
  set reach [expr {round(([dict get $floorplan_macro_halo x] - 0.2) * $dbu)}]
  set core_x0 [expr {round([dict get $core x0] * $dbu)}]
  set core_x1 [expr {round([dict get $core x1] * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M4"} {
            set y_mid [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
            lappend sram_stripes [list [expr {max($core_x0, [$box xMin] - $reach)}] $y_mid \
              [expr {min($core_x1, [$box xMax] + $reach)}]]
          }
        }
      }
    }
  }

  # where an M9 strap overhangs a rail's end, its stack's M8 patch can stick
  # out past that end; the strap takes the patch in, to leave no jog shorter
  # than M8's 40 nm minimum edge
  set patches [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        if {[$shape getTechLayer] eq $m8_layer} {
          dict lappend patches [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail x_low y_mid x_high
    if {[dict exists $patches $y_mid]} {
      foreach span [dict get $patches $y_mid] {
        lassign $span low high
        if {$low <= $x_high && $high >= $x_low} {
          set x_low [expr {min($x_low, $low)}]
          set x_high [expr {max($x_high, $high)}]
        }
      }
    }
    odb::dbSBox_create $swire $m8_layer $x_low [expr {$y_mid - $half}] $x_high [expr {$y_mid + $half}] STRIPE
    incr drawn
  }
  foreach stripe $sram_stripes {
    lassign $stripe x_low y_mid x_high
    odb::dbSBox_create $swire $m8_layer $x_low [expr {$y_mid - $half_sram}] $x_high [expr {$y_mid + $half_sram}] STRIPE
    incr drawn
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

# a landing patch on M5 over a stack whose M4 via is shorter (at a macro's
# edge) is 480 nm long, and its horizontal edges, an even multiple of M5's
# minimum width, break the kit's deck (M5.W.3). Such a patch grows by 3 nm
# at each end: shrunk, it would leave its via's M5 sticking out, which the
# router refuses as a shape that is no rectangle
set m5_layer [[ord::get_db_tech] findLayer M5]
set m5_even [expr {2 * [$m5_layer getWidth]}]
set grow [expr {round(0.003 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5_layer} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {[$box getDY] >= $x1 - $x0 || ($x1 - $x0) % $m5_even != 0} {
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5_layer [expr {$x0 - $grow}] $y0 [expr {$x1 + $grow}] $y1 $type
      incr widened
    }
  }
}
puts "pdn: $widened M5 patches widened off an even multiple of the minimum width"

# every shape of each net must join the grid, since the stacks were thinned
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    error "pdn: $net_name has shapes cut off from the grid"
  }
}

# feed points for sign-off, from the straps just built: one every feed step
# along each M9 strap of the pad's net that lies wholly under the pad
set m9_layer [[ord::get_db_tech] findLayer M9]
set pad_half [expr {round([dict get $floorplan_supply pad_size] * $dbu / 2)}]
set step [expr {round([dict get $floorplan_supply feed_step] * $dbu)}]
set sources [dict create VDD {} VSS {}]
foreach bump [dict get $floorplan_supply bumps] {
  set net_name [dict get $bump net]
  set x [expr {round([dict get $bump x] * $dbu)}]
  set y [expr {round([dict get $bump y] * $dbu)}]
  set covered 0
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9_layer} {
        continue
      }
      if {[$box xMin] < $x - $pad_half || [$box xMax] > $x + $pad_half} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set feed [expr {$y - $pad_half + $step / 2}]} {$feed < $y + $pad_half} {incr feed $step} {
        if {$feed >= [$box yMin] && $feed <= [$box yMax]} {
          lappend points [list $centre $feed]
        }
      }
      incr covered
    }
  }
  if {$covered == 0} {
    error "pdn: no $net_name M9 strap lies wholly under the pad at [dict get $bump x] [dict get $bump y]"
  }
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    lassign $point feed_x feed_y
    dict lappend sources $net_name [format {["M9", %s, %s]} \
      [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]]
  }
}
set toml [open [file join [file dirname $::env(FLOORPLAN_DATA)] power_sources.toml] w]
puts $toml "# generated by flow/pdn.tcl: feed points on the built M9 straps under each pad"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $toml

puts "pdn: M9 straps [dict get $m9 width] um every [dict get $m9 pitch] um a net, $drawn M8 straps over rails and SRAM stripes"
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
