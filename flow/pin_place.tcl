source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]

# pins stand on the tracks of their layer (M4 rows and M5 columns on a
# 0.048 um pitch from 0.012) and reach 0.168 um into the die
set track 0.048
set track_offset 0.012
set depth 0.168
set die_x1 [dict get $floorplan_die x1]
set die_y1 [dict get $floorplan_die y1]

# the router treats the notch as an obstruction and marks a pin that touches
# it, so pins on the notch faces stop two tracks short of the notch edge
set notch_gap 0.096

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set placed {}
foreach group $floorplan_pins {
  set interface [dict get $group interface]
  set edge [dict get $group edge]
  set layer [dict get $group layer]

  # ports of the interface, in the order of its patterns, buses by bit
  set ports {}
  foreach pattern [dict get $group ports] {
    set matched {}
    foreach name $signal_ports {
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0 && [lsearch -exact $ports $name] < 0} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      error "pin_place: no port matches $pattern ($interface)"
    }
    lappend ports {*}[lsort -dictionary $matched]
  }

  # slots on the tracks of the edge's open stretches, spread evenly
  set slots {}
  foreach span [dict get $group spans] {
    lassign $span low high
    set first [expr {int(ceil(($low - $track_offset) / $track))}]
    set last [expr {int(floor(($high - $track_offset) / $track))}]
    for {set k $first} {$k <= $last} {incr k} {
      lappend slots [expr {$track_offset + $k * $track}]
    }
  }
  set count [llength $ports]
  set step [expr {double([llength $slots]) / $count}]
  if {$step < 2} {
    error "pin_place: $count $interface pins need [expr {2 * $count}] tracks on the $edge edge, which has [llength $slots]"
  }

  set index 0
  foreach name $ports {
    set along [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west {
        set location [list [expr {$depth / 2}] $along]
        set size [list $depth 0.024]
      }
      notch_west {
        set location [list [expr {[dict get $floorplan_notch x0] - $notch_gap - $depth / 2}] $along]
        set size [list $depth 0.024]
      }
      south {
        set location [list $along [expr {$depth / 2}]]
        set size [list 0.024 $depth]
      }
      north {
        set location [list $along [expr {$die_y1 - $depth / 2}]]
        set size [list 0.024 $depth]
      }
      default {
        error "pin_place: unknown edge $edge"
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed $name
    incr index
  }
  puts "pin_place: $count $interface pins on the $edge edge ($layer)"
}

# every signal port has its edge
foreach name $signal_ports {
  if {[lsearch -exact $placed $name] < 0} {
    error "pin_place: port $name belongs to no interface"
  }
}
