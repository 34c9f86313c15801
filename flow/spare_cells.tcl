source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# settings
foreach name {SPARE_PITCH_UM SPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 130 "spare cells: $name is not set"
  }
}
set pitch $::env(SPARE_PITCH_UM)
set flop_every [expr {[info exists ::env(SPARE_FLOP_EVERY)] && $::env(SPARE_FLOP_EVERY) ne "" ? $::env(SPARE_FLOP_EVERY) : 2}]
set extra_kinds [expr {[info exists ::env(SPARE_EXTRA)] ? $::env(SPARE_EXTRA) : ""}]
if {![string is double -strict $pitch] || $pitch <= 0 || ![string is integer -strict $flop_every] || $flop_every < 1} {
  utl::error FLW 131 "spare cells: bad SPARE_PITCH_UM '$pitch' or SPARE_FLOP_EVERY '$flop_every'"
}

# smallest whole-number RVT drives of the kit
set kind_masters {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R sdfh SDFHx1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R xnor XNOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set minimum_set {nand2 nand2 nor2 nor2 inv inv aoi22 oai22}
foreach kind $extra_kinds {
  if {![dict exists $kind_masters $kind] || $kind in {sdfh tielo}} {
    utl::error FLW 132 "spare cells: unknown extra kind '$kind' in SPARE_EXTRA"
  }
}
dict for {kind name} $kind_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 133 "spare cells: no master $name"
  }
  dict set masters $kind $master
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 134 "spare cells: the block already holds [$inst getName]"
  }
}

# keep-out boxes in dbu: macros with their halo and one row, the strip, hard blockages
set row_height [expr {round(0.27 * $dbu)}]
set halo_x [expr {round([dict get $floorplan_macro_halo x] * $dbu) + $row_height}]
set halo_y [expr {round([dict get $floorplan_macro_halo y] * $dbu) + $row_height}]
set keepouts {}
foreach macro $floorplan_macros {
  set x0 [expr {round([dict get $macro x] * $dbu)}]
  set y0 [expr {round([dict get $macro y] * $dbu)}]
  set x1 [expr {round(([dict get $macro x] + [dict get $macro w]) * $dbu)}]
  set y1 [expr {round(([dict get $macro y] + [dict get $macro h]) * $dbu)}]
  set box([dict get $macro bank]) [list $x0 $y0 $x1 $y1]
  lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend keepouts [list [expr {[$bbox xMin] - $halo_x}] [expr {[$bbox yMin] - $halo_y}] \
      [expr {[$bbox xMax] + $halo_x}] [expr {[$bbox yMax] + $halo_y}]]
  }
}

# the strip as the macro placement draws it
set notch_y [expr {round([dict get $floorplan_core notch_y] * $dbu)}]
set strip [list [expr {[lindex $box(s1) 0] - round([dict get $floorplan_macro_halo x] * $dbu)}] \
  [expr {max([lindex $box(s1) 3], [lindex $box(o0) 3]) + round([dict get $floorplan_macro_halo y] * $dbu)}] \
  [expr {[lindex $box(o0) 2] + round([dict get $floorplan_macro_halo x] * $dbu)}] $notch_y]
lappend keepouts $strip
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  lappend keepouts [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# the hook sources this file inside a proc, so the procs below share their data through ::spare
foreach corner {x0 y0 x1 y1 notch_x notch_y} {
  set ::spare($corner) [expr {round([dict get $floorplan_core $corner] * $dbu)}]
}
set ::spare(keepouts) $keepouts

proc in_core {x0 y0 x1 y1} {
  if {$x0 < $::spare(x0) || $y0 < $::spare(y0) || $x1 > $::spare(x1) || $y1 > $::spare(y1)} {
    return 0
  }
  return [expr {!($x1 > $::spare(notch_x) && $y1 > $::spare(notch_y))}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# a centre needs about 6 by 1.2 um clear of every keep-out around it
set ::spare(half_x) [expr {round(3.0 * $dbu)}]
set ::spare(half_y) [expr {round(0.6 * $dbu)}]
proc centre_allowed {x y} {
  set area [list [expr {$x - $::spare(half_x)}] [expr {$y - $::spare(half_y)}] \
    [expr {$x + $::spare(half_x)}] [expr {$y + $::spare(half_y)}]]
  if {![in_core {*}$area]} {
    return 0
  }
  foreach keepout $::spare(keepouts) {
    if {[overlaps $area $keepout]} {
      return 0
    }
  }
  return 1
}

# cluster centres: rows of the grid at the pitch, every second row shifted by
# half a pitch. A grid point that falls in a keep-out moves to the nearest
# allowed point within half a pitch, so the channels between macros and the
# tile channels' mouths get clusters; a point with none within half a pitch is
# over no standard-cell area and stands for no cluster
set step [expr {round(0.5 * $dbu)}]
set pitch_dbu [expr {round($pitch * $dbu)}]
set reach [expr {$pitch_dbu / 2 / $step}]
set centres {}
set grid_row 0
for {set y $::spare(y0)} {$y < $::spare(y1) + $pitch_dbu / 2} {incr y $pitch_dbu} {
  set x [expr {$::spare(x0) + $pitch_dbu / 6 + ($grid_row % 2) * $pitch_dbu / 2}]
  for {} {$x < $::spare(x1) + $pitch_dbu / 2} {incr x $pitch_dbu} {
    if {[centre_allowed $x $y]} {
      lappend centres [list $x $y]
      continue
    }
    set best {}
    for {set ring 1} {$ring <= $reach && $best eq ""} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set candidate [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
          if {![centre_allowed {*}$candidate]} continue
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
          }
        }
      }
    }
    if {$best ne ""} {
      lappend centres [lindex $best 1]
    }
  }
  incr grid_row
}
if {![llength $centres]} {
  utl::error FLW 135 "spare cells: no cluster centre at a pitch of $pitch um"
}

# a centre inside a channel between two SRAMs, or between an SRAM and the
# core's edge, moves to the channel's middle: the routes to the SRAMs' pins
# crowd the pin edges, and a cluster there left global routing over capacity
# along T1's pin edge (r28-respin-layout). A centre at the channel's mouth,
# within half a pitch of the SRAMs' south edge, stays where the grid put it,
# because the cells in the row below the SRAMs depend on it
foreach macro $floorplan_macros {
  lappend macro_boxes $box([dict get $macro bank])
}
set channel_limit $pitch_dbu
set moved {}
foreach centre $centres {
  lassign $centre x y
  set left $::spare(x0)
  set right [expr {$y > $::spare(notch_y) ? $::spare(notch_x) : $::spare(x1)}]
  set beside 0
  foreach macro_box $macro_boxes {
    lassign $macro_box mx0 my0 mx1 my1
    if {$y < $my0 + $pitch_dbu / 2 || $y > $my1} continue
    if {$mx1 <= $x && $mx1 > $left} {
      set left $mx1
      incr beside
    } elseif {$mx0 >= $x && $mx0 < $right} {
      set right $mx0
      incr beside
    }
  }
  set middle [expr {($left + $right) / 2}]
  if {$beside && $right - $left < $channel_limit && [centre_allowed $middle $y]} {
    lappend moved [list $middle $y]
  } else {
    lappend moved $centre
  }
}
set centres $moved

# fixed cells (taps, earlier spares), binned by 10 um. Cells that global
# placement has put down are not legal yet, and the later legalization moves
# them off the locked spares
set bin [expr {10 * $dbu}]
set ::spare(bin) $bin
array unset ::spare_occupied
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  set item [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  for {set bx [expr {[$bbox xMin] / $bin}]} {$bx <= [$bbox xMax] / $bin} {incr bx} {
    for {set by [expr {[$bbox yMin] / $bin}]} {$by <= [$bbox yMax] / $bin} {incr by} {
      lappend ::spare_occupied($bx,$by) $item
    }
  }
}

proc occupy {item} {
  set bin $::spare(bin)
  for {set bx [expr {[lindex $item 0] / $bin}]} {$bx <= [lindex $item 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $item 1] / $bin}]} {$by <= [lindex $item 3] / $bin} {incr by} {
      lappend ::spare_occupied($bx,$by) $item
    }
  }
}

proc nearby {x0 y0 x1 y1} {
  set bin $::spare(bin)
  set found {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {[info exists ::spare_occupied($bx,$by)]} {
        lappend found {*}$::spare_occupied($bx,$by)
      }
    }
  }
  concat $found $::spare(keepouts)
}

# the site nearest to (x, y) where a cell of the given width sits free in a
# row within the search window, as {distance row x}
set ::spare(search_x) [expr {round(6.0 * $dbu)}]
set ::spare(search_y) [expr {round(3.0 * $dbu)}]
set ::spare(rows) [$block getRows]
proc free_site {x y width} {
  set best {}
  set window [list [expr {$x - $::spare(search_x) - $width}] [expr {$y - $::spare(search_y)}] \
    [expr {$x + $::spare(search_x) + $width}] [expr {$y + $::spare(search_y)}]]
  set items [nearby {*}$window]
  foreach row $::spare(rows) {
    set rbox [$row getBBox]
    if {[$rbox yMin] < [lindex $window 1] || [$rbox yMax] > [lindex $window 3]} continue
    if {[$rbox xMax] < [lindex $window 0] || [$rbox xMin] > [lindex $window 2]} continue
    set spacing [$row getSpacing]
    set row_x [lindex [$row getOrigin] 0]
    set sites [$row getSiteCount]
    set blocked {}
    foreach item $items {
      if {[lindex $item 1] < [$rbox yMax] && [lindex $item 3] > [$rbox yMin]} {
        lappend blocked [list [lindex $item 0] [lindex $item 2]]
      }
    }
    set target [expr {round(double($x - $width / 2 - $row_x) / $spacing)}]
    set limit [expr {$::spare(search_x) / $spacing + 1}]
    for {set offset 0} {$offset <= $limit} {incr offset} {
      set hit {}
      foreach site [list [expr {$target - $offset}] [expr {$target + $offset}]] {
        if {$site < 0 || $site + $width / $spacing > $sites} continue
        set x0 [expr {$row_x + $site * $spacing}]
        set x1 [expr {$x0 + $width}]
        if {![in_core $x0 [$rbox yMin] $x1 [$rbox yMax]]} continue
        set clear 1
        foreach span $blocked {
          if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set hit $x0
          break
        }
      }
      if {$hit ne ""} {
        set distance [expr {hypot($hit + $width / 2 - $x, ([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $hit]
        }
        break
      }
    }
  }
  return $best
}

# clusters
set report_lines {}
set cluster_count 0
set flop_count 0
set spare_area 0.0
set cell_count 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set cluster $cluster_count
  set kinds $minimum_set
  if {$cluster % $flop_every == 0} {
    lappend kinds sdfh
  }
  lappend kinds {*}$extra_kinds tielo

  # widest cells first, so the small ones fill the gaps
  set cells {}
  foreach kind $kinds {
    dict incr used $cluster,$kind
    lappend cells [list $kind [expr {[dict get $used $cluster,$kind] - 1}] [[dict get $masters $kind] getWidth]]
  }
  set cells [lsort -integer -decreasing -index 2 $cells]

  set placed {}
  foreach cell $cells {
    lassign $cell kind index width
    set site [free_site $centre_x $centre_y $width]
    if {$site eq ""} {
      utl::error FLW 136 "spare cells: cluster $cluster at ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]) um has no free site for $kind"
    }
    lassign $site distance row x
    set master [dict get $masters $kind]
    set name [expr {$kind eq "tielo" ? "spare_c${cluster}_tielo" : "spare_c${cluster}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    set bbox [$inst getBBox]
    occupy [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    lappend placed [list $inst $kind]
  }

  # every input of the cluster on its own tie cell; outputs stay open
  set tie_net [odb::dbNet_create $block spare_c${cluster}_tie_lo]
  foreach item $placed {
    lassign $item inst kind
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" && [$pin isOutputSignal]} {
        $pin connect $tie_net
      } elseif {$kind ne "tielo" && [$pin isInputSignal]} {
        $pin connect $tie_net
      }
    }
    # dont_touch on a flop keeps it out of the tree builder, so the flop is only locked
    if {$kind ne "sdfh"} {
      $inst setDoNotTouch 1
    } else {
      incr flop_count
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
    set location [$inst getLocation]
    lappend report_lines [format "%s %s %d %d %s %d" [$inst getName] [$master getName] \
      [lindex $location 0] [lindex $location 1] [$inst getOrient] $cluster]
  }
  $tie_net setDoNotTouch 1
  incr cluster_count
}

global_connect

# report
file mkdir [file dirname $::env(SPARE_REPORT)]
set report [open $::env(SPARE_REPORT) w]
set summary [list "pitch_um $pitch" "clusters $cluster_count" "flop_every $flop_every" "flops $flop_count" \
  "cells $cell_count" [format "area_um2 %.4f" $spare_area] "extra {$extra_kinds}" \
  "positions lower-left corner in dbu" "dbu_per_um $dbu"]
foreach line $summary {
  puts $report $line
}
puts $report "name master x y orient cluster"
foreach line $report_lines {
  puts $report $line
}
close $report
utl::info FLW 137 "spare cells: $cluster_count clusters at a pitch of $pitch um, $flop_count flops, $cell_count cells, [format %.2f $spare_area] um2"
