source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]

# a bank is the instance of its master with u_<bank> as one level of its name
proc find_bank {block bank master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact [split [$inst getName] "/."] "u_$bank"] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] instances of $master named u_$bank"
  }
  return [lindex $found 0]
}

# banks from the floorplan data: R0 or MY only, so the M4 pin side stays vertical
set placed 0
foreach macro $floorplan_macros {
  set inst [find_bank $block [dict get $macro bank] [dict get $macro master]]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient] -exact
  $inst setPlacementStatus FIRM
  incr placed
}

# every block instance must be one of the banks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    error "macro_place: [$inst getName] ([[$inst getMaster] getName]) is not in the floorplan"
  }
}
puts "macro_place: placed $placed banks"
