# Top clock tree, after it is built: scan chains by clock leaf, the
# descriptor memory onto the register tree, the slices' clock pins balanced,
# the constraints once more with the tree built, then setup and hold repair

source [file join [file dirname [info script]] top_scan_reorder.tcl]

set block [ord::get_db_block]

# Registers whose clock comes from the clk port through buffers and
# inverters alone. One behind a clock gate would take the memory's clock pin
# behind the gate's enable, and a buffer under the gate looks like any other
# leaf driver. ring_clk registers are left out too.
proc ungated_leaf {net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getFirstOutput] eq "NULL"} {
      return [expr {[$net getName] eq "clk"}]
    }
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {DFF|SDF} [$master getName]]} {
    continue
  }
  if {[ungated_leaf [[$inst findITerm CLK] getNet]]} {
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

# Slice clock pins balanced to the top's registers
# The tree balances each slice's clock pin by the insertion that its Liberty
# view states, 200 to 205 ps at SS, but flat timing of the routed top found
# the slice's registers about 195 ps after the pin, and 12 to 27 ps ahead of
# the top registers that drive and capture its pins. Each slice clock pin
# may get a buffer in front of it, whose size brings its registers,
# SLICE_CLOCK_INSERTION_PS after the pin, nearest the mean of those top
# registers. Arrivals are taken at SS without the OCV derates, which would
# count the longer top paths more.
unset_timing_derate
set_propagated_clock [all_clocks]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdu_slice"} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    switch -- [get_property $pin direction] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
  set arrivals [dict create]
  foreach object [concat [get_fanin -to $inputs -startpoints_only -flat] \
                         [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[catch {get_property $object instance} cell] || $cell eq ""} {
      continue
    }
    if {[regexp {DFF|SDF} [get_property $cell ref_name]]} {
      set register [get_full_name $cell]
      dict set arrivals $register [get_property [get_pins $register/CLK] arrival_max_rise]
    }
  }
  set values [dict values $arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set ahead [expr {$top_mean - $::env(SLICE_CLOCK_INSERTION_PS) - [get_property [get_pins $name/clk] arrival_max_rise]}]

  # One buffer in front of the pin, of the size that brings the registers
  # nearest the top's; none if no size does better than the pin alone.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set upstream [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $pin connect $net
  global_connect
  set best ""
  set best_ahead $ahead
  foreach size {2 3 4 5 8 12 16f 24} {
    $buffer swapMaster [$db findMaster BUFx${size}_ASAP7_75t_R]
    estimate_parasitics -placement
    set after [expr {$top_mean - $::env(SLICE_CLOCK_INSERTION_PS) - [get_property [get_pins $name/clk] arrival_max_rise]}]
    if {abs($after) < abs($best_ahead)} {
      set best $size
      set best_ahead $after
    }
  }
  if {$best eq ""} {
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $upstream
    set chosen "no buffer"
  } else {
    $buffer swapMaster [$db findMaster BUFx${best}_ASAP7_75t_R]
    set chosen "BUFx$best"
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 833 [format "Slice clock %s/clk: %s, registers %.1f ps ahead of the %d top registers on its pins, %.1f ps with no buffer." \
    $name $chosen $best_ahead [llength $values] $ahead]
}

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
