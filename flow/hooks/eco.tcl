set out $::env(ECO_DIR)
set modes $::env(ECO_MODES)
file mkdir $out

# timing of one stage in every mode, one corner a session. A session with
# both corners gives a generated clock the latency of the other corner up to
# its source, so the shift clocks would be misjudged
proc judge {db spef tag} {
  set folder $::out/$tag
  file mkdir $folder
  set result {}
  foreach mode $::modes {
    foreach corner {slow fast} {
      set ::env(STAGE_DB) $db
      set ::env(STAGE_PARASITICS) $spef
      set ::env(TIMING_MODE) $mode
      set ::env(TIMING_CORNER) $corner
      set ::env(TIMING_LIBS) $::env(ECO_[string toupper $corner]_LIBS)
      set ::env(TIMING_SDC) $::env(ECO_SDC_DIR)/vpu_$mode.sdc
      set ::env(TIMING_OUT) $folder
      exec {*}$::env(OPENROAD_CMD) flow/hooks/time_stage.tcl >& $folder/$mode.$corner.log
      set summary [open $folder/$mode.$corner.summary]
      foreach line [split [read $summary] \n] {
        if {[regexp {^(setup_wns_ps|hold_wns_ps) (\S+)$} $line -> key value]} {
          dict set result $mode $corner $key $value
        }
      }
      close $summary
      foreach key {setup_wns_ps hold_wns_ps} {
        if {![dict exists $result $mode $corner $key]} {
          error "eco: no $key in $folder/$mode.$corner.summary"
        }
      }
    }
  }
  return $result
}

proc worst_setup {} {
  set result {}
  foreach mode $::modes {
    dict set result $mode [expr {1e12 * [sta::worst_slack_scene [get_scenes ${mode}_slow] max]}]
  }
  return $result
}

# setup at SS in every mode against its value before the ECO: a repair may
# take more than the allowed loss only from a mode whose slack stays at or
# above the floor
proc setup_lost {start end} {
  expr {$end < $start - $::setup_loss && $end < $::setup_floor}
}

proc check_setup {step} {
  dict for {mode slack} [worst_setup] {
    set start [dict get $::setup_start $mode]
    puts [format "eco: after %s, setup at SS in %s %.1f ps (%.1f before)" $step $mode $slack $start]
    if {[setup_lost $start $slack]} {
      error "eco: $step took setup in $mode from [format %.1f $start] to [format %.1f $slack] ps"
    }
  }
}

proc instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set result [$inst getName] [$master getName]
  }
  return $result
}

# each net's pins with their cells, places and orientations
proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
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

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc marker_count {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "eco: the database holds no markers of the router"
  }
  $category getMarkerCount
}

proc write_report {} {
  set report [open $::out/eco_report.txt w]
  puts $report "post-route ECO of [file tail $::env(ECO_INPUT)], written as [file tail $::env(ECO_OUTPUT)]"
  puts $report "hold margin $::margin ps, setup loss allowed $::env(ECO_SETUP_LOSS) ps at SS below a slack of $::env(ECO_SETUP_FLOOR) ps, slacks in ps"
  puts $report ""
  if {$::passed_through} {
    puts $report "nothing to fix: hold in every mode at SS and FF is at least the margin (worst [format %.1f $::hold_worst] ps),"
    puts $report "and no pin breaks a slew, capacitance or fanout limit. The routed database is passed through"
    puts $report "unchanged, so the after columns repeat the before figures"
    puts $report ""
  }
  puts $report "cells"
  puts $report "  added    [llength $::added]"
  puts $report "  resized  [llength $::resized]"
  puts $report "  removed  [llength $::removed]"
  puts $report "  nets routed again  [llength $::touched]"
  puts $report ""
  puts $report "router markers"
  puts $report "  before  $::markers_before"
  puts $report "  after   $::markers_after"
  puts $report ""
  puts $report "worst slack"
  puts $report [format "  %-8s %-6s %9s %9s %9s %9s" mode corner setup hold setup hold]
  puts $report [format "  %-8s %-6s %9s %9s %9s %9s" "" "" before before after after]
  foreach mode $::modes {
    foreach corner {slow fast} {
      set before [dict get $::timing_before $mode $corner]
      set after [dict get $::timing_after $mode $corner]
      puts $report [format "  %-8s %-6s %9s %9s %9s %9s" $mode $corner [dict get $before setup_wns_ps] \
        [dict get $before hold_wns_ps] [dict get $after setup_wns_ps] [dict get $after hold_wns_ps]]
    }
  }
  close $report

  set changes [open $::out/eco_changes.txt w]
  foreach cell $::added {
    puts $changes "added [join $cell]"
  }
  foreach cell $::resized {
    puts $changes "resized [join $cell]"
  }
  foreach name $::removed {
    puts $changes "removed $name"
  }
  close $changes

  if {$::markers_after > 0} {
    error "eco: the router left $::markers_after markers, see $::out/drc.rpt"
  }
}

# both corners, each mode a scene at each
foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# each mode's SDC is written for a session of its own, so the variables that
# one leaves behind (core_port_clock in shift) are cleared before the next
proc read_mode {mode} {
  set globals [info globals]
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(ECO_FAST_LIBS)
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/vpu_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach name [info globals] {
    if {$name ni $globals} {
      unset ::$name
    }
  }
}

set ::clock_tree_built 1
foreach mode $modes {
  read_mode $mode
}

# parasitics of the routed database; the kit has one set of extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/before.spef
read_spef $out/before.spef

set timing_before [judge $::env(ECO_INPUT) $out/before.spef before]
set markers_before [marker_count]

# nothing to fix where the timing of one corner a session finds no hold
# slack under the margin and no pin breaks a limit
set margin $::env(ECO_HOLD_MARGIN)
set hold_worst 1e9
dict for {mode corners} $timing_before {
  dict for {corner figures} $corners {
    set hold_worst [expr {min($hold_worst, [dict get $figures hold_wns_ps])}]
  }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
set added {}
set resized {}
set removed {}
set touched {}
set passed_through [expr {$hold_worst >= $margin && $electrical == 0}]
if {$passed_through} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  set timing_after $timing_before
  set markers_after $markers_before
  write_report
  exit
}

set cells_before [instances]
set pins_before [net_pins]
set setup_start [worst_setup]
set setup_loss $::env(ECO_SETUP_LOSS)
set setup_floor $::env(ECO_SETUP_FLOOR)

# repair with the fill cells out of the rows. Hold repair sees both corners
# at once, so that its buffers keep setup at SS
remove_fillers
source flow/hooks/pre_global_route.tcl
global_route -start_incremental

repair_design
check_setup "electrical repair"

repair_timing -hold -hold_margin $margin
check_setup "hold repair"

# only new and resized cells move
set cells_repaired [instances]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [dict get $cells_repaired $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name master} $cells_repaired {
  if {![dict exists $cells_before $name]} {
    lappend added [list $name $master]
  } elseif {[dict get $cells_before $name] ne $master} {
    lappend resized [list $name [dict get $cells_before $name] $master]
  }
}
set removed [lmap name [dict keys $cells_before] { if {[dict exists $cells_repaired $name]} continue; set name }]

# nets whose pins changed or moved are routed again
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  destroy_wire [$block findNet $name]
  lappend touched $name
}
global_route -end_incremental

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
  puts "eco: no access to a pin of [$inst getName], its nets are routed again"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      destroy_wire [$iterm getNet]
    }
  }
}
set markers_after [marker_count]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/after.spef
write_db $::env(ECO_OUTPUT)
set timing_after [judge $::env(ECO_OUTPUT) $out/after.spef after]

write_report

foreach mode $modes {
  set start [dict get $timing_before $mode slow setup_wns_ps]
  set end [dict get $timing_after $mode slow setup_wns_ps]
  if {[setup_lost $start $end]} {
    error "eco: setup at SS in $mode fell from $start to $end ps"
  }
}
