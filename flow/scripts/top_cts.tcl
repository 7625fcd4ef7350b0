# Top clock tree, before it is built

# The descriptor memory's clock pin comes off the clock net and goes onto a
# leaf of the register tree afterwards (top_post_cts.tcl). Left on, the tree
# builder puts it on the slices' macro tree, which runs about a slice
# insertion delay ahead of the registers that drive and read the memory.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "tdu_slice"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 831 "Memory clock pins held off the tree: [llength $::memory_clock_pins]."

# Clock wires go on M5, whose resistance is a third of the platform's
# estimate for clock nets.
set_wire_rc -clock -layer M5
