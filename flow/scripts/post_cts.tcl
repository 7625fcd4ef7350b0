# After the tree: macro clock pins onto the register tree, balanced against
# the registers, then the constraints once more with the tree built, so that
# port budgets count from the mean clock arrival, and setup and hold repair.

set block [ord::get_db_block]

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Nets that the clock port reaches through buffers and inverters alone. A
# macro hung below a clock gate would stop whenever that gate is closed.
set free_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $free_nets [$net getName]]} {
    continue
  }
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $free_nets [$net getName]]} {
      lappend flops $inst
    }
  }
}

# Each macro gets a buffer of its own on the net one level above the leaf of
# its nearest ungated scan flop. A macro clock pin loads 25 fF, so on a leaf
# net it would slow that leaf's flops and reach the macro late.
set macros {}
foreach entry $::macro_clock_pins {
  dict lappend macros [lindex $entry 0] [lindex $entry 1]
}
set buffers {}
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
  dict set buffers $name [list $buffer $leaf_driver $pins]
  puts "macro clock $name ($pins) beside the leaf of [$best getName]"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Balance against the wires estimated at this stage. Each buffer may stand
# one or two levels above the leaf; global routing balances once more by
# drive strength alone.
source [file join [file dirname [info script]] macro_clock_balance.tcl]
set choices {}
dict for {name entry} $buffers {
  lassign $entry buffer leaf_driver pins
  set level1 [[$leaf_driver findITerm A] getNet]
  set nets [list $level1]
  set level1_driver [[$level1 getFirstOutput] getInst]
  if {[is_tree_cell $level1_driver]} {
    lappend nets [[$level1_driver findITerm A] getNet]
  }
  dict set choices $name [list $buffer $nets $pins]
}
balance_macro_clocks $choices {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# constraints with the tree built
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold buffers on functional paths: each one counts against the setup slack
# of the paths through it, so those near the setup limit are listed.
set hold_limit 50.0
set shift 0
set functional 0
set tight {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || ![string match hold* $name]} {
    continue
  }
  set output [get_pins $name/Y]
  set reaches_data 0
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ne "SI"} {
      set reaches_data 1
    }
  }
  if {!$reaches_data} {
    incr shift
    continue
  }
  incr functional
  set slack [get_property $output slack_max]
  if {$slack < $hold_limit} {
    lappend tight [list $name $slack]
  }
}
puts "hold buffers: [expr {$shift + $functional}], $shift on scan-in paths only, $functional on functional paths"
puts "hold buffers with under $hold_limit ps of setup slack: [llength $tight]"
foreach entry [lrange [lsort -real -index 1 $tight] 0 19] {
  puts [format "  %s setup slack %.1f ps" {*}$entry]
}
