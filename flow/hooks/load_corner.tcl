foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# the tree is built, so port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(STAGE_PARASITICS)

# a driver without parasitics is allowed only on a net that nothing loads,
# so that a SPEF of another layout cannot pass for this one
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitics: cannot read the annotation report"
}
if {$partial > 0} {
  error "parasitics: $partial drivers are only partly annotated by $::env(STAGE_PARASITICS)"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "parasitics: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "parasitics: [llength $loaded] loaded nets have none in $::env(STAGE_PARASITICS), first [lindex $loaded 0]"
}
puts "parasitics: $unannotated unannotated drivers, none of them loaded"
