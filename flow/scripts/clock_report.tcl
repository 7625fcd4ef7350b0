# Clock tree of a saved stage at one corner: insertion delay and skew at the
# port registers, at all registers, at the clock gates and at the macros.
# A pin's latency is the mean of its early and late arrival, as port budgets
# count it. Before routing, clock wires are estimated on M5, where the tree
# was built.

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
  set parasitics "extracted ([file tail $spef])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement, clock wires on M5"
}

proc latency_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# sinks by kind
set block_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_names [$inst getName]
  }
}
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] ni $block_names} {
    lappend registers $pin
  }
}
set gates {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gates [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
}
set macros {}
foreach name $block_names {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macros $pin
    }
  }
}

# Port registers: those that capture an input port or launch an output port.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst ne ""} {
    dict set port_cells [get_full_name $inst] $inst
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst ne ""} {
    dict set port_cells [get_full_name $inst] $inst
  }
}
set port_registers {}
dict for {name inst} $port_cells {
  if {[get_full_name $inst] ni $block_names} {
    set pin [clock_pin_of $inst]
    if {$pin ne ""} {
      lappend port_registers $pin
    }
  }
}

# figures
proc summary {label pins} {
  if {[llength $pins] == 0} {
    return [format "%-16s %6d" $label 0]
  }
  set values [lmap pin $pins {latency_ps $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ::mean($label) $mean
  return [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $pins] $low $high $mean [expr {$high - $low}]]
}

set out [open $::env(CLOCK_OUT) w]
puts $out "Clock clk at the $::env(CLOCK_CORNER) corner, [file tail $::env(CLOCK_ODB)]"
puts $out "Parasitics $parasitics"
puts $out ""
puts $out [format "%-16s %6s %8s %8s %8s %8s" "sinks" "pins" "min ps" "max ps" "mean ps" "skew ps"]
puts $out [summary "port registers" $port_registers]
puts $out [summary "registers" $registers]
puts $out [summary "clock gates" $gates]
puts $out [summary "macros" $macros]
puts $out ""
foreach pin [lsort -dictionary -index 0 [lmap pin $macros {list [get_full_name $pin] $pin}]] {
  set latency [latency_ps [lindex $pin 1]]
  puts $out [format "macro %-26s %8.1f ps, %+6.1f ps against the register mean" [lindex $pin 0] $latency \
    [expr {$latency - $::mean(registers)}]]
}
puts $out ""
puts $out [format "The top's tree must reach the slice clock pin %.1f ps early, the mean at the port registers." \
  $::mean(port\ registers)]
close $out

puts "clock report: $::env(CLOCK_OUT)"
