# Scan stitching by location, after the first global placement.
# The scan pins sit together at the foot of the spine edge, and the chain
# ends must stay near them. So the flops are cut into SCAN_CHAINS wedges of
# equal count around the scan pins; each chain runs out along one side of
# its wedge and back along the other. An SDFH stores the complement of SI,
# so a chain of odd length ends in an inverter and one of even length in a
# buffer: every chain then shifts scan_in[i] to scan_out[i] unchanged.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [list $inst] [centre_of $inst]]
  }
}
set total [llength $flops]
if {$total > $chain_count * $chain_limit} {
  error "$total scan flops do not fit $chain_count chains of $chain_limit"
}

# the scan pins' centre
set pin_xs {}
set pin_ys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [centre_of [$block findBTerm $port]] x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs])}]
set centre_y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])}]

# Wedges of equal count, by angle around the pins: 0 points west along the
# foot of the slice, 90 degrees north along the spine edge.
set polar {}
foreach flop $flops {
  lassign $flop inst x y
  set dx [expr {$x - $centre_x}]
  set dy [expr {$y - $centre_y}]
  lappend polar [list $inst [expr {atan2($dy, -$dx)}] [expr {hypot($dx, $dy)}]]
}
set polar [lsort -real -index 1 $polar]

# The wedges go to the chains by pin height, so the northern wedge gets the
# highest pair of pins.
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [centre_of [$block findBTerm "scan_in\[$chain\]"]] x y
  lappend order [list $chain $y]
}
set order [lsort -real -index 1 $order]

set chains [lrepeat $chain_count {}]
for {set wedge 0} {$wedge < $chain_count} {incr wedge} {
  set first [expr {$wedge * $total / $chain_count}]
  set last [expr {($wedge + 1) * $total / $chain_count - 1}]
  set members [lrange $polar $first $last]
  set half [expr {[llength $members] / 2}]
  set out [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $members $half end]]
  set chain [lindex $order $wedge 0]
  lset chains $chain [concat $out $back]
}

# Creates a cell of the given master at an object's place, kept inside the
# core; detailed placement puts it on a row.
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
set tied_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set members [lindex $chains $chain]

  # Each scan input gets a buffer at its pin, as every switching port has.
  set head [add_cell BUFx2_ASAP7_75t_R "scan_head_$chain" $scan_in]
  set previous [odb::dbNet_create $block "scan_chain_in_$chain"]
  [$head findITerm A] connect [$scan_in getNet]
  [$head findITerm Y] connect $previous

  foreach flop $members {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan flop [$inst getName] drives nothing"
    }
  }

  # The RTL ties the scan outputs low, and by now they may share one tied
  # net. Each port gets a net of its own; the tie goes further down.
  set tied_net [$scan_out getNet]
  lappend tied_nets $tied_net
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
  $scan_out connect $out_net

  set tail [lindex $members end 0]
  if {[llength $members] % 2} {
    set end_cell [add_cell INVx4_ASAP7_75t_R "scan_tail_$chain" $tail]
  } else {
    set end_cell [add_cell BUFx4_ASAP7_75t_R "scan_tail_$chain" $tail]
  }
  [$end_cell findITerm A] connect $previous
  [$end_cell findITerm Y] connect $out_net
  puts [format "scan chain %2d: %3d flops" $chain [llength $members]]
}

# tie cells and nets that only fed the scan outputs
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# scan_en buffer tree
# Timing repair may already have buffered scan_en, with buffers and pairs of
# inverters. Every net of its
# distribution that still has more than fanout loads is split by place, the
# longer side first, and each group gets a buffer at its centre; the new
# buffers are grouped again until the net is light enough.
set fanout 32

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

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [centre_of [$iterm getInst]]]
    }
  }
  return $loads
}

set added 0
set pending [list [$block findNet scan_en]]
set sinks 0
set buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  while {[llength [set loads [input_loads $net]]] > $fanout} {
    foreach group [split_by_place $loads $fanout] {
      # The net must not share the buffer's name: the parasitics file names
      # a net's inner nodes NET:N, which would read as pins of the buffer.
      set branch [odb::dbNet_create $block "scan_en_branch_$added"]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_en_tree_$added"]
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr added
    }
  }
  foreach load [input_loads $net] {
    set inst [[lindex $load 0] getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      incr buffers
    } else {
      incr sinks
    }
  }
}
puts "scan_en tree: $sinks pins behind $buffers buffers and inverters, $added of them added here"

# supplies of the new cells
global_connect
