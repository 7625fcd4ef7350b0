# Link port buffers back into the edge strips, after global placement

# Global placement starts every cell at the die's centre, and a buffer
# between a link pin and its slice's feedthrough pin can stay in the spine
# behind the slice, where its nets would have to cross the slice on layers
# that the slice blocks. Every buffer or inverter on the way from a link pin
# to the slice goes to its strip, level with the pin; detailed placement then
# legalizes it there.
set block [ord::get_db_block]
set die [$block getDieArea]

set slice_left [$die xMax]
set slice_right [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    set box [$inst getBBox]
    set slice_left [expr {min($slice_left, [$box xMin])}]
    set slice_right [expr {max($slice_right, [$box xMax])}]
  }
}
set west_middle [expr {([$die xMin] + $slice_left) / 2}]
set east_middle [expr {($slice_right + [$die xMax]) / 2}]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match link* [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xCenter] < [$die xCenter]} {
    set x $west_middle
  } else {
    set x $east_middle
  }
  set y [$pin_box yCenter]

  # Walk from the pin through repeaters until the slice or other logic.
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || ![is_repeater $inst]} {
        continue
      }
      dict set seen [$inst getName] 1
      set box [$inst getBBox]
      if {[$box xMin] >= $slice_left && [$box xMax] <= $slice_right} {
        $inst setLocation [expr {$x - [$box dx] / 2}] $y
        incr moved
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] || [$other isOutputSignal]} {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && $other_net ne $net} {
            lappend nets $other_net
          }
        }
      }
    }
  }
}
utl::info FLW 841 "Link port buffers moved from the spine into the edge strips: $moved."
