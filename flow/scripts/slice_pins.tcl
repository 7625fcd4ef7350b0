# Slice pins. The outer edge (west in R0) carries the link feedthrough on M6
# over the colour stores. The spine edge (east) carries all that the top
# drives or reads, on M4 and M6 in turn. Pins only differ in y, so they keep
# their tracks when the slice is placed MY.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {($die_bottom + $die_top) / 2.0}]

# Ports that start with one of the prefixes, in port order and then bit
# order, so a bus reaches the edge in the order the top wires it.
proc ports_by_prefix {prefixes} {
  set keyed {}
  set rank {}
  foreach prefix $prefixes {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match "${prefix}*" $name]} {
        continue
      }
      set base $name
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      if {![dict exists $rank $base]} {
        dict set rank $base [dict size $rank]
      }
      lappend keyed [list [dict get $rank $base] $bit $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Spreads pins evenly between two heights, cycling through the layers; the
# pin goes to the nearest free track of its layer on the edge.
proc place_edge_pins {names x layers y_low y_high} {
  set step [expr {($y_high - $y_low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y [expr {$y_low + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set margin 2.0
set outer_x $die_left
set spine_x $die_right

# outer edge: requests enter low, responses leave high, level with their
# partners on the spine edge
place_edge_pins [ports_by_prefix ft_req_in_] $outer_x M6 \
  [expr {$die_bottom + $margin}] [expr {$die_middle - 1.0}]
place_edge_pins [ports_by_prefix ft_rsp_out_] $outer_x M6 \
  [expr {$die_middle + 1.0}] [expr {$die_top - $margin}]

# spine edge, bottom: test, BIST and scoreboard operations come from the
# south end of the spine, where the dispatcher and BIST controller stand
set south [ports_by_prefix {rst_n mbist_mode scan_en scan_in scan_out bist_ sbop_}]
set feed_down [ports_by_prefix ft_req_out_]
set compute [ports_by_prefix cmp_]
set feed_up [ports_by_prefix ft_rsp_in_]
set raster [ports_by_prefix rast_]

# Pins share the edge in proportion to their count; clk sits alone at
# mid-height, where the top's tree reaches the slice.
set lower [concat $south $feed_down [lrange $compute 0 [expr {[llength $compute] / 2 - 1}]]]
set upper [concat [lrange $compute [expr {[llength $compute] / 2}] end] $feed_up $raster]
place_edge_pins $lower $spine_x {M4 M6} [expr {$die_bottom + $margin}] [expr {$die_middle - 0.5}]
place_edge_pins $upper $spine_x {M4 M6} [expr {$die_middle + 0.5}] [expr {$die_top - $margin}]
place_pin -pin_name clk -layer M4 -location [list $spine_x $die_middle] -force_to_die_boundary

# every port must have been placed by the lists above
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  error "ports left without a pin: [lrange $loose 0 9]"
}
