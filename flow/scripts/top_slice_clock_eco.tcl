# Slice clock buffers, threshold voltage on the routed top
#
# The tree step puts an RVT buffer in front of each slice clock pin, of the
# size that brings the slice's registers nearest the mean of the top
# registers on its pins. The strongest one still left the slice's registers
# 8 to 9 ps behind them, no buffer left them 12 to 15 ps ahead, and flat
# timing of the routed top then found registers across the slices' request
# feedthrough up to 32.4 ps apart at SS, against the specification's 30 ps
# (run R23). Here each of those buffers takes the RVT, LVT or SLVT flavour
# of its size that brings the registers nearest. The flavours share one
# footprint and pin layout, so placement and routing stay as they are.
#
# The measure is the tree step's: arrivals at SS without the OCV derates,
# wires estimated from placement, and the slice's registers
# SLICE_CLOCK_INSERTION_PS after its clock pin.

set block [ord::get_db_block]
set db [ord::get_db]
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival at the top registers that drive the slice's inputs or
# capture its outputs
proc top_register_mean {name} {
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
  if {[llength $values] == 0} {
    utl::error FLW 841 "No top register drives or captures the pins of $name."
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdu_slice"} {
    continue
  }
  set name [$inst getName]
  set buffer [$block findInst "${name}_clock_buffer"]
  if {$buffer eq "NULL"} {
    utl::info FLW 842 "Slice clock $name/clk: no buffer in front of the pin, nothing to swap."
    continue
  }
  lassign [top_register_mean $name] top_mean count
  set first [[$buffer getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $first -> size flavour]} {
    utl::error FLW 843 "Slice clock buffer [$buffer getName] is a $first, not a flavoured BUF."
  }
  set best $first
  set best_ahead ""
  foreach flavour {R L SL} {
    set master [$db findMaster ${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 844 "No master ${size}_ASAP7_75t_$flavour."
    }
    $buffer swapMaster $master
    estimate_parasitics -placement
    set ahead [expr {$top_mean - $::env(SLICE_CLOCK_INSERTION_PS) - [get_property [get_pins $name/clk] arrival_max_rise]}]
    if {[$master getName] eq $first} {
      set first_ahead $ahead
    }
    if {$best_ahead eq "" || abs($ahead) < abs($best_ahead)} {
      set best [$master getName]
      set best_ahead $ahead
    }
  }
  $buffer swapMaster [$db findMaster $best]
  if {$best ne $first} {
    incr swapped
  }
  utl::info FLW 845 [format "Slice clock %s/clk: %s for %s, registers %.1f ps ahead of the %d top registers on its pins, %.1f ps before." \
    $name $best $first $best_ahead $count $first_ahead]
}
utl::info FLW 846 "Slice clock buffers swapped: $swapped."

# Back to the constraints as the flow reads them, derates included
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
