# SLVT swap on the cones that the setup path report names.
#
# The flow's own repairs never use SLVT (it is on their dont-use list). This
# procedure alone brings it in: each round reports the setup paths below the
# target at the slow corner, and every RVT or LVT cell on their data paths,
# from the launching register or port to the endpoint, takes its SLVT twin,
# which has the same footprint and pins. The clock network is left as it is.
# It stops when no path is below the target, when every cell on those paths
# is SLVT already, or when the budget is spent: a share of the counted cells,
# every standard cell but taps, fillers and decaps, as the project's share
# check counts them. The worst paths come first, so a budget that runs out
# goes to them.
#
# vt_swap tag target_ps max_share paths rounds report
# The session has the design, its constraints and parasitics loaded, with the
# SLVT Liberty read and the SLVT cells in the database.

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc vt_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $master]
}

proc vt_mix {} {
  set mix [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[vt_physical_only $master]} continue
    set vt [vt_of $master]
    if {$vt eq ""} continue
    dict incr mix $vt
  }
  return $mix
}

proc vt_cells {mix} {
  return [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
}

proc vt_mix_text {mix} {
  return [format "cells %d: RVT %d, LVT %d, SLVT %d (%.2f%%)" [vt_cells $mix] [dict get $mix R] [dict get $mix L] \
    [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / [vt_cells $mix]}]]
}

proc vt_setup_text {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
}

# the data path's instances, endpoint first, up to the launching register
proc vt_data_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] && [get_property $pin direction] eq "output"} {
      lappend insts $inst
    }
  }
  return $insts
}

# the unit of a path's end: the instance's hierarchy, two levels at most,
# with the lane and bank indices folded
proc vt_unit {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {![llength $inst]} {
    return "(port)"
  }
  set parts [lrange [split [get_full_name $inst] .] 0 end-1]
  if {![llength $parts]} {
    return "(top)"
  }
  return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] {[*]}]
}

proc vt_class {path_end} {
  set path [$path_end path]
  set pins [$path pins]
  set end_pin [lindex $pins 0]
  set start_pin $end_pin
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set start_pin $pin
  }
  return "[vt_unit $start_pin] -> [vt_unit $end_pin]"
}

proc vt_swap {tag target_ps max_share path_count max_rounds report_file} {
  set db [ord::get_db]
  set report [open $report_file w]
  set start_mix [vt_mix]
  puts $report "vt swap at $tag"
  puts $report "  target setup slack $target_ps ps at the slow corner, budget [format %.1f [expr {100.0 * $max_share}]]% of the counted cells"
  puts $report "  before: [vt_mix_text $start_mix]; [vt_setup_text]"

  set budget [expr {int(floor($max_share * [vt_cells $start_mix])) - [dict get $start_mix SL]}]
  set swapped 0
  # path classes: paths below the target before the first round, their worst
  # slack, and the cells swapped for each class's paths
  set classes [dict create]
  set stop "$max_rounds rounds"
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
      -slack_max $target_ps -sort_by_slack]
    if {![llength $path_ends]} {
      set stop "no path below the target"
      break
    }
    set chosen [dict create]
    set chosen_class [dict create]
    foreach path_end $path_ends {
      set class [vt_class $path_end]
      if {![dict exists $classes $class]} {
        dict set classes $class [dict create paths 0 worst_ps 1e9 cells 0]
      }
      if {$round == 1} {
        dict with classes $class {
          incr paths
          set worst_ps [expr {min($worst_ps, 1e12 * [$path_end slack])}]
        }
      }
      foreach inst [vt_data_path_insts $path_end] {
        set name [get_full_name $inst]
        if {[dict exists $chosen $name]} continue
        set master [get_property $inst ref_name]
        set vt [vt_of $master]
        if {$vt ne "R" && $vt ne "L"} continue
        set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
        if {[$db findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} continue
        dict set chosen $name $twin
        dict set chosen_class $name $class
      }
    }
    set count [dict size $chosen]
    if {$count == 0} {
      set stop "every cell on the [llength $path_ends] paths below the target is SLVT already"
      break
    }
    set left [expr {$budget - $swapped}]
    set full [expr {$count <= $left}]
    if {!$full} {
      set chosen [dict create {*}[lrange $chosen 0 [expr {2 * $left - 1}]]]
      set count [dict size $chosen]
    }
    dict for {name twin} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      dict with classes [dict get $chosen_class $name] {
        incr cells
      }
    }
    incr swapped $count
    puts $report [format "  round %d: %d paths below %s ps, %d cells swapped; %s" \
      $round [llength $path_ends] $target_ps $count [vt_setup_text]]
    if {!$full} {
      set stop "the budget is spent"
      break
    }
  }
  puts $report "  stopped: $stop"
  puts $report "  path classes, by the unit of the start and of the end: paths below the target"
  puts $report "  before the first round, their worst slack in ps, and the cells swapped for them"
  set rows {}
  dict for {class figures} $classes {
    lappend rows [list $class [dict get $figures paths] [dict get $figures worst_ps] [dict get $figures cells]]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row class paths worst cells
    puts $report [format "    %-44s %6d %9s %7d" $class $paths [expr {$paths ? [format %.1f $worst] : "-"}] $cells]
  }
  puts $report "  after: [vt_mix_text [vt_mix]]; [vt_setup_text]"
  puts $report "  swapped $swapped cells"
  close $report
}
