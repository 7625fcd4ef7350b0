# Clock pins of the macros come off the clock net before the tree is built
# and go onto leaves of the register tree afterwards (post_cts.tcl). Left on,
# the tree builder gives the SRAMs a tree of their own that reaches them
# well ahead of their flops, and hold repair then fills the channel.

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] $pin]
      $iterm disconnect
    }
  }
}
puts "macro clock pins held off the tree: [llength $::macro_clock_pins]"

# Clock wires go on M5, whose resistance is a third of the platform's
# estimate for clock nets.
set_wire_rc -clock -layer M5
