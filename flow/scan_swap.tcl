set block [ord::get_db_block]
set db [ord::get_db]

# the clock controller's own flops stay plain: the shift-clock generator,
# scan_phase and the reset synchronizers. Its instance is found by its first quarter multiplexer
set mux_names [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_quarter_mux_0.u_mux $name]} continue
  set name
}]
if {[llength $mux_names] != 1} {
  utl::error FLW 101 "scan swap: expected one quarter multiplexer 0, found [llength $mux_names]"
}
set controller [string range [lindex $mux_names 0] 0 end-[string length u_quarter_mux_0.u_mux]]

# the shift clocks are defined on the generator's buffers, which must survive buffer removal
foreach inst [$block getInsts] {
  if {[string match ${controller}u_shift_buf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 102 "scan swap: no net scan_en"
}

# every other DFFHQN becomes its SDFH twin, which also stores the inverse at QN
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[$inst isCore] && [regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match ${controller}* $name]} {
      lappend refused "$name $master"
    }
    continue
  }
  if {[string match ${controller}* $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend refused "$name $master"
    continue
  }

  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      dict set nets [[$pin getMTerm] getName] $net
    }
  }
  $inst rename ${name}__plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# a flop without a scan twin would leave a hole in the chains
if {[llength $refused]} {
  utl::error FLW 103 "scan swap: flops without a scan twin: [lrange $refused 0 9]"
}

file mkdir $::env(SCAN_REPORTS)
set report [open $::env(SCAN_REPORTS)/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $report "kept $name"
}
close $report
utl::info FLW 104 "scan swap: $swapped flops swapped, [llength $kept] kept plain in ${controller}"
