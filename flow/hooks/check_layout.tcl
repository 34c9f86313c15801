read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set report [open $::env(CHECK_DIR)/layout_checks.rpt w]

proc result {name faults detail} {
  upvar report report
  if {[llength $faults]} {
    puts $report "FAIL $name [llength $faults] $detail: [lrange $faults 0 9]"
  } else {
    puts $report "PASS $name $detail"
  }
}

# a point lies inside the core outline, edges included
proc inside {x y outline} {
  set crossings 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x0 y0
    lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      return 1
    }
    if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# macros: fixed, R0 or MY, inside the core outline and clear of each other.
# a box lies in an orthogonal outline when its corners do and no corner of the outline lies strictly inside it
set outline [[$block getCoreAreaPolygon] getPoints]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "$name:[$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name:[$inst getOrient]"
  }
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![inside $x $y $outline]} {
      lappend faults "$name:outside"
      break
    }
  }
  foreach corner $outline {
    lassign $corner x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend faults "$name:notch"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {$x0 < [$box2 xMax] && [$box2 xMin] < $x1 && $y0 < [$box2 yMax] && [$box2 yMin] < $y1} {
      lappend faults "$name:overlaps:[$other getName]"
    }
  }
}
if {[llength $macros] != $::env(CHECK_MACROS)} {
  lappend faults "count:[llength $macros]"
}
result macros $faults "[llength $macros] macros"

# standard cells legal, macros included
set faults {}
if {[catch {check_placement -verbose -report_file_name $::env(CHECK_DIR)/placement.rpt} message]} {
  lappend faults $message
}
result placement $faults "check_placement"

# every supply pin on its net
set faults {}
set pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$pin getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
result supply_pins $faults "$pins supply pins"

# every grid shape joined
foreach net {VDD VSS} {
  set faults {}
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/grid_$net.rpt} message]} {
    lappend faults $message
  }
  result grid_$net $faults "check_power_grid"
}

# scan_en reaches every scan enable through a tree of buffers and inverters
set tree {}
set faults {}
set frontier [list [$block findNet scan_en]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    dict set tree [$net getName] 1
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      incr loads
      set inst [$pin getInst]
      if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    if {$loads > $::env(CHECK_MAX_FANOUT)} {
      lappend faults "[$net getName]:$loads"
    }
  }
  set frontier $next
}
set enables 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  incr enables
  set net [$pin getNet]
  if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
    lappend faults "[$inst getName]/SE"
  }
}
result scan_enable $faults "$enables enables, [dict size $tree] nets, fanout at most $::env(CHECK_MAX_FANOUT)"

close $report
