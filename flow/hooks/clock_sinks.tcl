# early and late arrival at every register and macro clock pin, from the rising
# edge of each clock that reaches it. A shift clock's edge is its own, so its
# latency counts from the clk port, generator included
proc write_clock_sinks {file_name} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        dict set kinds [get_full_name $pin] macro
      }
    }
  }

  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $kinds $name]} {
      dict set kinds $name listed
    }
    lappend sinks $pin [expr {[dict exists $kinds $name] ? "macro" : "register"}]
  }

  # a macro that all_registers leaves out is still a sink
  dict for {name kind} $kinds {
    if {$kind eq "macro"} {
      lappend sinks [get_pins $name] macro
    }
  }

  set edges {}
  foreach clock [all_clocks] {
    dict set edges [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
  }

  set csv [open $file_name w]
  puts $csv "clock,pin,kind,early_ps,late_ps"
  foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set clocked 0
    foreach line [split $text "\n"] {
      # the first arrival of a session can bring the timer's notes with it
      if {[string trim $line] eq "" || [regexp {^\[INFO [A-Z]+-[0-9]+\]} $line]} continue
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
        error "clock sinks: cannot read the arrival at $name: $line"
      }
      if {$edge ne "^"} continue
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock sinks: no rising arrival of $clock at $name: $line"
      }
      set offset [dict get $edges $clock]
      puts $csv [format "%s,%s,%s,%.3f,%.3f" $clock $name $kind [expr {$early - $offset}] [expr {$late - $offset}]]
      set clocked 1
    }
    if {!$clocked} {
      puts $csv "none,$name,$kind,,"
    }
  }
  close $csv
}
