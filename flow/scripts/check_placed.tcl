# Checks on a placed level, then the views that the equivalence check, the
# floorplan check and the pictures read. Fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected
# supply pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set out $::env(PLACED_DIR)
set level $::env(LEVEL)
set failures {}

# constraints that match nothing
# The level's own SDC is read with the object queries counted.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list @QUERY@ $query] {
    set found [checked_@QUERY@ {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "@QUERY@ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach item $unmatched {
  puts "unmatched: $item"
}
puts "check unmatched constraints: [llength $unmatched]"
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraints match nothing"
}

# unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set unconstrained 0
set handle [open $out/unconstrained.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
}
close $handle
puts "check unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal macro: $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro: $name leaves the core"
    incr illegal
  }
  foreach other $macros {
    if {$other ne $inst} {
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && \
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        puts "illegal macro: $name overlaps [$other getName]"
        incr illegal
      }
    }
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    puts "illegal macro: $name is off the manufacturing grid"
    incr illegal
  }
}
puts "check illegal macros: $illegal of [llength $macros]"
if {$illegal > 0} {
  lappend failures "$illegal macro faults"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$loose < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr loose
      }
    }
  }
}
# The grid is checked for its own shapes and the macros; the cells' supply
# pins are counted above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "unconnected supply: $net grid: $message"
    incr loose
  }
}
puts "check unconnected supplies: $loose"
if {$loose > 0} {
  lappend failures "$loose unconnected supply pins or grids"
}

# timing at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold_fast.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
puts [format "timing setup slow: worst %.1f ps, total %.1f ps" $wns $tns]

# cell counts
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "check cells: %d, area %.0f um2, SLVT %.1f%%" $cells $area $slvt_share]
if {$slvt_share > $::env(SLVT_LIMIT)} {
  lappend failures [format "SLVT takes %.1f%% of the cells" $slvt_share]
}

# views
write_def $out/$level.def
write_verilog -remove_cells {TAPCELL*} $out/$level.v

if {[llength $failures] > 0} {
  error "placed $level fails: [join $failures {; }]"
}
