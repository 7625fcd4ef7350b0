# After the tree: macro clock pins onto the register tree, the insertion
# delay on record, then the constraints once more with the tree built, so
# that port budgets count from the mean clock arrival, and setup and hold
# repair.

set block [ord::get_db_block]

# Each macro gets a buffer of its own, of the kind that drives the leaves,
# on the net one level above the leaf of its nearest scan flop. A macro's
# clock pin loads 25 fF, so on a leaf net it would slow that leaf's flops
# and reach the macro late.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set macros {}
foreach entry $::macro_clock_pins {
  dict lappend macros [lindex $entry 0] [lindex $entry 1]
}
set index 0
dict for {name pins} $macros {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set upper [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  puts "macro clock $name ($pins) beside the leaf of [$best getName]"
  incr index
}
global_connect
detailed_placement

estimate_parasitics -placement

# constraints with the tree built
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# insertion delay
report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
