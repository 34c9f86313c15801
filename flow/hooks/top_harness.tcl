set side $::env(HARNESS_SIDE)
set mode $::env(HARNESS_MODE)
set constraints $::env(HARNESS_CONSTRAINTS)

# the block flat from its final database, or one copy of its views under a top
if {$side eq "block"} {
  foreach lib $::env(HARNESS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)
  read_spef $::env(HARNESS_SPEF)
  set ::clock_tree_built 1
  read_sdc $constraints/vpu_$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  foreach lib $::env(HARNESS_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(HARNESS_NETLIST)
  link_design vpu_harness

  # every signal pin of the abstract has a port in the timing view, and the reverse
  set master [[ord::get_db] findMaster vpu]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$mterm getName]
  }
  set lib_pins [lmap pin [get_lib_pins */vpu/*] { get_name $pin }]
  set missing {}
  foreach name [lsort -unique [concat $lef_pins $lib_pins]] {
    if {$name ni $lef_pins || $name ni $lib_pins} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "harness: pins not in both the abstract and the timing view: [lrange $missing 0 9]"
  }

  # clocks of the handed-off constraints: each port clock drives the block's
  # pin, propagated, with no latency of its own, because the model holds the
  # block's tree. An ideal clock would take the model's tree off its latency
  set periods {}
  set pin_clocks {}
  set uncertainty {}
  set budget_clocks {}
  set text [read [open $::env(VIEW_SDC)]]
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> name period port]} {
      dict set periods $port $period
      dict set budget_clocks $name [list $period 0 [expr {$period / 2}] 1 $port]
      create_clock -name ${name}_pin -period $period [get_ports $port]
      set_propagated_clock [get_clocks ${name}_pin]
      dict set pin_clocks $port ${name}_pin
    } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -edges \{(\d+) (\d+) (\d+)\}} $line -> name source first second third]} {
      set master [dict get $periods $source]
      dict set budget_clocks $name [list [expr {($third - $first) * $master / 2}] [expr {($first - 1) * $master / 2}] \
        [expr {($second - 1) * $master / 2}] [expr {($third - $first) / 2}] $source]
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value name]} {
      dict set uncertainty $name $check $value
    } elseif {[regexp {^create_} $line]} {
      error "harness: unparsed clock of $::env(VIEW_SDC): $line"
    }
  }

  # the budgets count from the block's register nearest the mean arrival.
  # The neighbours' clocks are virtual clocks, balanced as the top's tree
  # would balance them: the block's pin arrival plus that register's insertion
  set insertion {}
  set port_clocks {}
  foreach line [split [read [open $::env(VIEW_CLOCKS)]] "\n"] {
    set words [split $line]
    if {[lindex $words 1] ne $mode || [lindex $words 2] ne $::env(HARNESS_CORNER)} continue
    if {[lindex $words 0] eq "clock"} {
      dict set insertion [lindex $words 3] [lrange $words 5 6]
    } elseif {[lindex $words 0] eq "port_clock"} {
      dict set port_clocks [lindex $words 3] [lindex $words 4]
    }
  }
  dict for {name shape} $budget_clocks {
    lassign $shape period rise fall ratio source
    if {![dict exists $insertion $name]} {
      error "harness: no insertion of $name in $mode at the $::env(HARNESS_CORNER) corner in $::env(VIEW_CLOCKS)"
    }
    set pin_clock [dict get $pin_clocks $source]
    create_clock -name $name -period $period -waveform [list $rise $fall]
    foreach clock [list $name $pin_clock] {
      foreach check {setup hold} {
        set_clock_uncertainty -$check [dict get $uncertainty $name $check] [get_clocks $clock]
      }
    }

    # a shift clock is its source divided inside the block, so its ports
    # take the whole divided cycle against the source's pin, edge to edge
    if {$ratio > 1} {
      set_multicycle_path -setup -end $ratio -from [get_clocks $name] -to [get_clocks $pin_clock]
      set_multicycle_path -hold -end [expr {$ratio - 1}] -from [get_clocks $name] -to [get_clocks $pin_clock]
      set_multicycle_path -setup -start $ratio -from [get_clocks $pin_clock] -to [get_clocks $name]
      set_multicycle_path -hold -start [expr {$ratio - 1}] -from [get_clocks $pin_clock] -to [get_clocks $name]
    }
  }

  # the mode's case analysis and the specification's port budgets, as the
  # block's own mode constraints source them
  set core_port_clock [dict get $port_clocks core]
  set ring_port_clock [dict get $port_clocks ring]
  # A speed grade's mode file sets its periods and reads release 1.0's
  set mode_file $constraints/vpu_$mode.sdc
  foreach line [split [read [open $mode_file]] "\n"] {
    if {[regexp {^set (core_period_ps|crossing_bound_ps) } $line]} {
      eval $line
    } elseif {[regexp {^source \[file join .* (vpu_\w+\.sdc)\]$} $line -> base]} {
      set constraints [file dirname $constraints]
      set mode_file $constraints/$base
    }
  }
  # release 1.0's mode files set no bound: crossing.sdc's own default holds,
  # as in the block's constraints. reset.sdc reads the bound, and the
  # harness does not source crossing.sdc, whose clocks are the block's
  if {![info exists crossing_bound_ps]} {
    foreach line [split [read [open $constraints/crossing.sdc]] "\n"] {
      regexp {^\s*set crossing_bound_ps (\S+)$} $line -> crossing_bound_ps
    }
  }
  if {![info exists crossing_bound_ps]} {
    error "harness: no crossing bound in $mode_file or $constraints/crossing.sdc"
  }
  foreach line [split [read [open $mode_file]] "\n"] {
    if {[regexp {^set_case_analysis } $line]} {
      eval $line
    } elseif {[regexp {^source \$constraints/((port_\w+|environment|reset)\.sdc)$} $line -> file]} {
      source $constraints/$file
    }
  }

  # the model holds the block's derates already
  unset_timing_derate

  dict for {name shape} $budget_clocks {
    lassign $shape period rise fall ratio source
    set pin_clock [dict get $pin_clocks $source]
    with_output_to_variable text { report_arrival -digits 3 [get_pins u_vpu/$source] }
    if {![regexp "\\($pin_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "harness: no rising arrival of $pin_clock at u_vpu/$source"
    }
    lassign [dict get $insertion $name] inner_early inner_late
    set_clock_latency -min [expr {$early + $inner_early}] [get_clocks $name]
    set_clock_latency -max [expr {$late + $inner_late}] [get_clocks $name]
  }
}

# slack of every port that is no clock source
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $::env(HARNESS_OUT) w]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set setup [get_property [get_ports $port] slack_max]
  set hold [get_property [get_ports $port] slack_min]
  puts $table "$port $setup $hold"
}
close $table
