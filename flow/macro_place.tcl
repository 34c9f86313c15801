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

# the strip between the tops of S1 and O0 and the notch is the only way from
# the lane array to the result channel below the notch, 8.3 um high. Filled
# to the placer's density, its through-routes overflowed, and at 30% global
# routing still left one track over capacity on a few gcell edges of the
# strip and over S1 and O0 (M4 and M6, the horizontal layers there). It
# takes cells at 20% (unless STRIP_DENSITY sets it), and M4 and M6 hold back
# less of their tracks (pre_global_route.tcl). At 15% the tree stage's hold
# buffers on the result port's paths left setup at -27.6 ps
set strip_density [expr {[info exists ::env(STRIP_DENSITY)] ? $::env(STRIP_DENSITY) : 20}]
foreach macro $floorplan_macros {
  set box([dict get $macro bank]) [list [dict get $macro x] [dict get $macro y] \
    [expr {[dict get $macro x] + [dict get $macro w]}] [expr {[dict get $macro y] + [dict get $macro h]}]]
}
set strip [list [expr {[lindex $box(s1) 0] - [dict get $floorplan_macro_halo x]}] \
  [expr {max([lindex $box(s1) 3], [lindex $box(o0) 3]) + [dict get $floorplan_macro_halo y]}] \
  [expr {[lindex $box(o0) 2] + [dict get $floorplan_macro_halo x]}] [dict get $floorplan_core notch_y]]
create_blockage -region $strip -max_density $strip_density
puts "macro_place: cells at most $strip_density% dense over S1 and O0 in {$strip}"
