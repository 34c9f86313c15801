source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the die must be the L of the floorplan data, not a box
set die [$block getDieArea]
set want_x1 [expr {round([dict get $floorplan_die x1] * $dbu)}]
set want_y1 [expr {round([dict get $floorplan_die y1] * $dbu)}]
if {[$die xMax] != $want_x1 || [$die yMax] != $want_y1} {
  error "floorplan: die is [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] um,\
    the floorplan data wants [dict get $floorplan_die x1] x [dict get $floorplan_die y1]"
}

# no row may reach into the notch, which a box die would fill
set notch_x [expr {round([dict get $floorplan_notch x0] * $dbu)}]
set notch_y [expr {round([dict get $floorplan_notch y0] * $dbu)}]
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    error "floorplan: row [$row getName] reaches into the notch"
  }
  incr rows
}

puts "floorplan: L die [dict get $floorplan_die x1] x [dict get $floorplan_die y1] um,\
  notch from ([dict get $floorplan_notch x0], [dict get $floorplan_notch y0]), $rows rows"
