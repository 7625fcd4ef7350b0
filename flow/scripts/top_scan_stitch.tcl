# Scan stitching at the top, by location after the first global placement

# The slices' chains pass through on the low scan bits. The top's clk flops
# fill SCAN_CHAINS chains from bit SCAN_FIRST_BIT on and its ring_clk flops
# the RING_SCAN_CHAINS chains after them, so no chain mixes the two clocks.

set block [ord::get_db_block]
set db [ord::get_db]
set first_bit $::env(SCAN_FIRST_BIT)
set core_chains $::env(SCAN_CHAINS)
set ring_chains $::env(RING_SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock and half of the die
set die [$block getDieArea]
set midline [$die yCenter]
set groups [dict create clk_south {} clk_north {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [centre_of $inst] x y
  switch -- $clock {
    clk {
      dict lappend groups [expr {$y < $midline ? "clk_south" : "clk_north"}] [list $inst $x $y]
    }
    ring_clk {
      dict lappend groups ring_clk [list $inst $x $y]
    }
    default {
      utl::error FLW 861 "Scan flop [$inst getName] is clocked from '$clock', not clk or ring_clk."
    }
  }
}

# The chain pins sit together at the south end of the spine.
set last_bit [expr {$first_bit + $core_chains + $ring_chains - 1}]
set pin_xs {}
set pin_ys {}
for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
  foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 862 "No port $port."
    }
    lassign [centre_of $bterm] x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
}
set pins_x [expr {[tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs])}]
set pins_y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])}]

# Wedges of equal count by angle around an anchor, 0 pointing west. Each
# chain runs out along one side of its wedge and back along the other, so
# both its ends stay near the anchor.
proc wedge_chains {flops anchor_x anchor_y count} {
  set polar {}
  foreach flop $flops {
    lassign $flop inst x y
    set dx [expr {$x - $anchor_x}]
    set dy [expr {$y - $anchor_y}]
    lappend polar [list $inst [expr {atan2($dy, -$dx)}] [expr {hypot($dx, $dy)}]]
  }
  set polar [lsort -real -index 1 $polar]
  set total [llength $polar]
  set chains {}
  for {set wedge 0} {$wedge < $count} {incr wedge} {
    set members [lrange $polar [expr {$wedge * $total / $count}] [expr {($wedge + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set out [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap member [concat $out $back] {lindex $member 0}]
  }
  return $chains
}

# Columns of equal count, west to east. Each chain runs north along the west
# side of its column and back south along the east side, so both its ends
# sit at the foot of the column.
proc column_chains {flops count} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $flops [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap member [concat $up $down] {lindex $member 0}]
  }
  return $chains
}

# Every chain of the north half crosses the spine's midline twice, where the
# spine is most crowded. The north half therefore gets as few chains as the
# length limit allows, and the south half the rest. The south chains are
# wedges around the pins, and the north chains columns, so that their
# crossings spread over the width of the spine.
set south [dict get $groups clk_south]
set north [dict get $groups clk_north]
set north_chains [expr {max(1, ([llength $north] + $chain_limit - 1) / $chain_limit)}]
set south_chains [expr {$core_chains - $north_chains}]
set chains [concat \
  [wedge_chains $south $pins_x $pins_y $south_chains] \
  [column_chains $north $north_chains] \
  [wedge_chains [dict get $groups ring_clk] $pins_x $pins_y $ring_chains]]
utl::info FLW 863 [format "Scan flops: %d clk south, %d clk north, %d ring_clk; chains %d, %d and %d." \
  [llength $south] [llength $north] [llength [dict get $groups ring_clk]] \
  $south_chains $north_chains $ring_chains]

# Creates a cell of the given master at an object's place, inside the core;
# detailed placement puts it on a row.
proc add_cell {master name near} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  lassign [centre_of $near] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# stitch
# An SDFH stores the complement of SI, so a chain of odd length ends in an
# inverter and one of even length in a buffer, and every chain shifts its
# scan_in bit to its scan_out bit unchanged.
set tied_nets {}
set bit $first_bit
foreach members $chains {
  if {[llength $members] == 0 || [llength $members] > $chain_limit} {
    utl::error FLW 864 "Scan chain on bit $bit would hold [llength $members] flops (limit $chain_limit)."
  }
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  # The RTL reads none of these scan inputs, so a port may have no net yet.
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $in_net
  }
  set head [add_cell BUFx2_ASAP7_75t_R "scan_head_$bit" $scan_in]
  set previous [odb::dbNet_create $block "scan_chain_in_$bit"]
  [$head findITerm A] connect $in_net
  [$head findITerm Y] connect $previous

  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 865 "Scan flop [$inst getName] drives nothing."
    }
  }

  # The RTL ties these scan outputs low, all on one tied net.
  set tied_net [$scan_out getNet]
  if {$tied_net ne "NULL"} {
    lappend tied_nets $tied_net
    $scan_out disconnect
  }
  set out_net [odb::dbNet_create $block "scan_chain_out_$bit"]
  $scan_out connect $out_net
  set tail [lindex $members end]
  if {[llength $members] % 2} {
    set end_cell [add_cell INVx4_ASAP7_75t_R "scan_tail_$bit" $tail]
  } else {
    set end_cell [add_cell BUFx4_ASAP7_75t_R "scan_tail_$bit" $tail]
  }
  [$end_cell findITerm A] connect $previous
  [$end_cell findITerm Y] connect $out_net
  utl::info FLW 866 [format "Scan chain on bit %3d: %3d flops" $bit [llength $members]]
  incr bit
}

# tie cells and buffers left driving nothing
set pending [lsort -unique $tied_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $net} {
        lappend pending [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# scan_en buffer tree
# Placement repair has already buffered scan_en without regard to the
# midline, which its branches crossed some fifty times. The tree is built
# again: its buffers and inverters go, and the pins it reached are grouped
# by place, the longer side first, each group behind a buffer at its centre,
# until few enough remain. Each half gets a tree of its own, and the north
# one hangs under a single buffer, so one branch crosses the midline. The
# slices' scan_en pins take a short branch of their own, because each slice
# needs most of the cycle for its own scan_en tree.
set fanout 16

proc split_by_place {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_by_place [lrange $sorted $half end] $fanout]]
}

# Groups the loads under buffers, level by level, until at most limit
# remain; returns those, as the loads of the level above. The leaves get
# BUFx4 and the longer wires above them BUFx8.
proc buffer_tree {loads limit fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  while {[llength $loads] > $limit} {
    set level {}
    foreach group [split_by_place $loads $fanout] {
      # The net must not share the buffer's name: the parasitics file names
      # a net's inner nodes NET:N, which would read as pins of the buffer.
      set branch [odb::dbNet_create $block "scan_en_branch_$::tree_buffers"]
      set buffer [odb::dbInst_create $block $master "scan_en_tree_$::tree_buffers"]
      set x [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        [lindex $load 0] connect $branch
      }
      [$buffer findITerm Y] connect $branch
      lappend level [list [$buffer findITerm A] $x $y]
      incr ::tree_buffers
    }
    set loads $level
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
  }
  return $loads
}

# pins that scan_en reaches, and the repeaters on the way
set scan_en_port [$block findBTerm scan_en]
set pending [list [list [$scan_en_port getNet] 0]]
set repeaters {}
set sinks {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      lappend repeaters $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master_name]}]]
    } elseif {$inverted} {
      utl::error FLW 868 "[$inst getName] sees scan_en inverted."
    } else {
      lappend sinks [concat [list $iterm] [centre_of $iterm]]
    }
  }
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

# Each half is built under its own buffers, the slices apart; the port gets
# a buffer of its own that drives them.
set ::tree_buffers 0
set branches [dict create south {} north {} slice_south {} slice_north {}]
foreach sink $sinks {
  set half [expr {[lindex $sink 2] < $midline ? "south" : "north"}]
  if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
    set half slice_$half
  }
  dict lappend branches $half $sink
}
set top_loads [concat \
  [buffer_tree [dict get $branches slice_north] 1 $fanout] \
  [buffer_tree [dict get $branches slice_south] 1 $fanout] \
  [buffer_tree [dict get $branches north] 1 $fanout] \
  [buffer_tree [dict get $branches south] [expr {$fanout - 3}] $fanout]]
set root_net [odb::dbNet_create $block "scan_en_root"]
set root [add_cell BUFx12_ASAP7_75t_R "scan_en_root_buffer" $scan_en_port]
[$root findITerm A] connect [$scan_en_port getNet]
[$root findITerm Y] connect $root_net
foreach load $top_loads {
  [lindex $load 0] connect $root_net
}
utl::info FLW 867 [format "scan_en tree: %d pins (%d north, %d south, %d slices) behind %d buffers, %d repeaters removed." \
  [llength $sinks] [llength [dict get $branches north]] [llength [dict get $branches south]] \
  [expr {[llength [dict get $branches slice_north]] + [llength [dict get $branches slice_south]]}] \
  [expr {$::tree_buffers + 1}] [llength $repeaters]]

# supplies of the new cells
global_connect
