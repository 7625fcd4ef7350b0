# Top clock tree, after it is built: scan chains by clock leaf, the
# descriptor memory onto the register tree, the constraints once more with
# the tree built, then setup and hold repair

source [file join [file dirname [info script]] top_scan_reorder.tcl]

set block [ord::get_db_block]

# Registers on leaves that a tree buffer drives; those behind a clock gate
# would take the memory's clock pin behind the gate's enable.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {DFF|SDF} [$master getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || [$leaf getFirstOutput] eq "NULL"} {
    continue
  }
  if {[[[$leaf getFirstOutput] getInst] findITerm A] ne "NULL"} {
    lappend registers $inst
  }
}

# The memory gets a buffer of its own, of the kind that drives the leaves, on
# the net one level above the leaf of its nearest register. Its clock pin
# loads 25 fF, which on a leaf net would slow that leaf's registers.
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry name pin_name
  set inst [$block findInst $name]
  set box [[$inst findITerm $pin_name] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance -1
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set upper [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "memory_clock_buffer_$index"]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin_name] connect $net
  utl::info FLW 832 "Memory clock $name/$pin_name beside the leaf of [$best getName]."
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints with the tree built, so that port budgets count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew -include_internal_latency > $::env(REPORTS_DIR)/4_clock_skew.rpt

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
