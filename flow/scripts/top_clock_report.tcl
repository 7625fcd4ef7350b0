# Clock tree of the top at one corner: latency and skew at the port
# registers, and the registers on both sides of every slice and memory pin.
# A latency is the mean of a pin's early and late arrival, as port budgets
# count it. Run with one corner loaded, so that every arrival is that
# corner's.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(CLOCK_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_OUT) w]

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {arrivals} {
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $sorted]}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set spread [expr {max($high - $mean, $mean - $low)}]
  return [list [llength $sorted] $low $mean $high $spread]
}

# Clock pins of the registers among a set of timing endpoints or startpoints
proc register_clock_pins {objects} {
  set clock_pins [dict create]
  foreach object $objects {
    if {[catch {get_property $object instance} inst] || $inst eq ""} {
      continue
    }
    if {![regexp {DFF|SDF} [get_property $inst ref_name]]} {
      continue
    }
    dict set clock_pins [get_full_name $inst] [get_pins [get_full_name $inst]/CLK]
  }
  return [dict values $clock_pins]
}

# Insertion delay inside a block from its Liberty view at this corner: the
# min_ and max_clock_tree_path rise tables of its clock pin, looked up at the
# pin's slew. Blocks without them have none.
proc interpolate {index values slew} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc insertion_delay {cell_name corner slew} {
  set key "[string toupper $corner]_LIB_FILES"
  foreach lib $::env($key) {
    if {![string match "*${cell_name}*" [file tail $lib]]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set delays {}
    foreach kind {min max} {
      set table [string map [list @KIND@ $kind] \
        {timing_type\s*:\s*@KIND@_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}]
      if {![regexp $table $text -> template values]} {
        return {0.0 0.0}
      }
      set index 0
      set axis [string map [list @TEMPLATE@ $template] \
        {lu_table_template\s*\(\s*@TEMPLATE@\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
      regexp $axis $text -> index
      lappend delays [interpolate [split [string map {" " ""} $index] ,] \
        [split [string map {" " ""} $values] ,] $slew]
    }
    return $delays
  }
  return {0.0 0.0}
}

# Insertion delay that a block's own clock report gives: the mean latency at
# its port registers. CLOCK_BLOCK_REPORTS holds CELL=FILE pairs, with @CORNER@
# in FILE standing for the corner.
proc reported_insertion {cell_name corner} {
  if {![info exists ::env(CLOCK_BLOCK_REPORTS)]} {
    return ""
  }
  foreach entry $::env(CLOCK_BLOCK_REPORTS) {
    lassign [split $entry =] cell file
    if {$cell ne $cell_name} {
      continue
    }
    set file [string map [list @CORNER@ $corner] $file]
    if {![file exists $file]} {
      error "no clock report $file for $cell_name"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line {^port registers\s+\d+\s+\S+\s+\S+\s+(\S+)} $text -> mean]} {
      return $mean
    }
    error "$file gives no port register latency"
  }
  return ""
}

# port registers, by clock, on the ports with budgets
set budget_ports {rast_* link* disp_* ring_in_* ring_out_* scan_in* scan_out*}
set port_registers [dict create]
foreach port [get_ports $budget_ports] {
  if {[get_property $port direction] eq "input"} {
    set pins [register_clock_pins [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set pins [register_clock_pins [get_fanin -to $port -startpoints_only -flat]]
  }
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict set port_registers [get_name $clock] [get_full_name $pin] $pin
    }
  }
}
puts $out "Port registers at $corner, latency (ps)"
puts $out [format "%-10s %6s %8s %8s %8s %8s" clock count min mean max spread]
dict for {clock pins} $port_registers {
  set arrivals {}
  foreach pin [dict values $pins] {
    lappend arrivals [arrival $pin]
  }
  lassign [summary $arrivals] count low mean high spread
  puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $count $low $mean $high $spread]
  puts [format "clock %s port registers %s: %d, latency %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $corner $clock $count $low $high $mean $spread]
}

# Blocks: the registers inside are clocked at the pin's arrival plus the
# insertion delay, against the top registers that drive or capture the pins.
puts $out ""
puts $out "Block clock pins at $corner (ps): the block's registers at pin plus insertion (its own report's where given, else its Liberty's), against the top registers on its pins"
puts $out [format "%-34s %8s %8s %8s %8s %6s %8s %8s %8s %8s" \
  pin arrival liberty reported inside count min mean max worst]
foreach block_inst [[ord::get_db_block] getInsts] {
  if {![[$block_inst getMaster] isBlock]} {
    continue
  }
  set inst [get_cells [$block_inst getName]]
  set inputs {}
  set outputs {}
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
  }
  if {[llength $outputs]} {
    lappend pins {*}[register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]
  }
  set pin_arrival [arrival $clock_pin]
  lassign [insertion_delay [get_property $inst ref_name] $corner \
    [get_property $clock_pin slew_max_rise]] early_insertion late_insertion
  set insertion [expr {($early_insertion + $late_insertion) / 2.0}]
  set reported [reported_insertion [get_property $inst ref_name] $corner]
  if {$reported ne ""} {
    set inside [expr {$pin_arrival + $reported}]
  } else {
    set reported "-"
    set inside [expr {$pin_arrival + $insertion}]
  }
  set arrivals {}
  set worst 0.0
  foreach pin [lsort -unique $pins] {
    set value [arrival $pin]
    lappend arrivals $value
    if {abs($value - $inside) > abs($worst)} {
      set worst [expr {$value - $inside}]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  lassign [summary $arrivals] count low mean high spread
  puts $out [format "%-34s %8.1f %8.1f %8s %8.1f %6d %8.1f %8.1f %8.1f %8.1f" \
    [get_full_name $clock_pin] $pin_arrival $insertion $reported $inside $count $low $mean $high $worst]
  puts [format "clock %s %s: pin %.1f ps, inside %.1f, top registers %.1f to %.1f, worst difference %.1f" \
    $corner [get_full_name $clock_pin] $pin_arrival $inside $low $high $worst]
}
close $out
