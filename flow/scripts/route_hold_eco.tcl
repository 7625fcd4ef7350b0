# Hold repair on the routed level. Hold is repaired at global route against
# estimated wires, and the first routed slices lost up to 4 ps of the planned
# margin on input-port paths (run R15). Here the routed wires are extracted,
# the constraints are read again so that port budgets count from the routed
# mean clock arrival, and hold is repaired with the planned margin. Only the
# new and resized cells move, and only their nets are routed again.

set block [ord::get_db_block]
set eco_report $::env(REPORTS_DIR)/5_2_route_hold_eco.txt
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc routed_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

proc hold_summary {label} {
  set line [format "%s: hold worst %.1f ps, total %.1f ps at fast; setup worst %.1f ps at slow" $label \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -max -corner slow]]
  puts "hold eco $line"
  return $line
}

routed_timing $eco_spef
set lines [list [hold_summary before]]

# The repair also pads endpoints that meet hold narrowly, which would add
# hundreds of buffers to a level that already keeps the margin, so it runs
# only where the routed hold misses it.
if {[worst_slack -min -corner fast] >= $::env(ROUTE_HOLD_MARGIN)} {
  lappend lines "margin kept, no repair"
  puts "hold eco: margin kept, no repair"
} else {
  # Placement and masters before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

  # Legalize the new cells around the others
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }

  # Nets whose pins were added, resized or moved lose their wires
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  lappend lines "cells added $added, nets routed again $rerouted"
  puts "hold eco: cells added $added, nets routed again $rerouted"

  detailed_route {*}$::all_args
}

routed_timing $eco_spef
lappend lines [hold_summary after]
file delete $eco_spef

set channel [open $eco_report w]
puts $channel [join $lines \n]
close $channel
