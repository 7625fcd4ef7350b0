# Scan chains restitched by clock leaf, once the tree is built

# A scan input has no logic in front of it, so two neighbours on a chain that
# hang on different leaves of the tree see the whole skew between them. On
# chains stitched by place alone hold repair put some 7,000 buffers on the
# shift paths, and visiting each chain's flops leaf by leaf still left 3,500
# steps between leaves and 4,000 buffers. The chains of each half and clock
# therefore take their flops again leaf by leaf: the leaves are ordered as
# the chains were cut (wedges around the pins in the south, columns in the
# north), each chain keeps its length and its ends, and only the steps from
# one leaf to the next can miss hold.

set block [ord::get_db_block]
set first_bit $::env(SCAN_FIRST_BIT)
set last_bit [expr {$first_bit + $::env(SCAN_CHAINS) + $::env(RING_SCAN_CHAINS) - 1}]
set midline [[$block getDieArea] yCenter]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The input pin on net that leads, through repeaters only, to the scan input
# of a scan flop or to the port; with that flop or port
proc chain_load {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list $iterm $inst]
    }
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [chain_load $output $port]
        if {[llength $found] > 0} {
          return [list $iterm [lindex $found 1]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return [list "" $port]
    }
  }
  return {}
}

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

# chains as they stand: members, the net into the first scan input, and the
# pin that the last flop drives towards the port
set pins_x {}
set pins_y {}
set chains [dict create]
for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  foreach port [list $scan_in $scan_out] {
    lassign [centre_of $port] x y
    lappend pins_x $x
    lappend pins_y $y
  }
  set members {}
  set net [$scan_in getNet]
  while 1 {
    lassign [chain_load $net $scan_out] load target
    if {$target eq ""} {
      utl::error FLW 871 "Scan chain on bit $bit breaks after [llength $members] flops."
    }
    if {$target eq $scan_out} {
      break
    }
    lappend members $target
    set net [[$target findITerm QN] getNet]
  }
  set south 0
  foreach flop $members {
    if {[lindex [centre_of $flop] 1] < $midline} {
      incr south
    }
  }
  set group "[clock_port [[lindex $members 0] findITerm CLK]] [expr {2 * $south > [llength $members] ? "south" : "north"}]"
  dict set chains $bit [dict create members $members group $group \
    entry [[[lindex $members 0] findITerm SI] getNet] exit $load]
}
set anchor_x [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
set anchor_y [expr {[tcl::mathop::+ {*}$pins_y] / double([llength $pins_y])}]

# Orders a list of {item x y} out along one half and back along the other:
# by angle around the anchor and then by distance, or by x and then by y.
proc out_and_back {items scheme anchor_x anchor_y} {
  set keyed {}
  foreach item $items {
    lassign $item name x y
    if {$scheme eq "wedge"} {
      set dx [expr {$x - $anchor_x}]
      set dy [expr {$y - $anchor_y}]
      lappend keyed [list $name [expr {atan2($dy, -$dx)}] [expr {hypot($dx, $dy)}]]
    } else {
      lappend keyed [list $name [expr {double($x)}] [expr {double($y)}]]
    }
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -real -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $keyed $half end]]
  return [lmap item [concat $out $back] {lindex $item 0}]
}

# restitch each group of chains
set steps 0
set groups {}
dict for {bit chain} $chains {
  if {[lsearch -exact $groups [dict get $chain group]] < 0} {
    lappend groups [dict get $chain group]
  }
}
foreach group $groups {
  set bits {}
  set pool {}
  dict for {bit chain} $chains {
    if {[dict get $chain group] eq $group} {
      lappend bits $bit
      lappend pool {*}[dict get $chain members]
    }
  }
  set scheme [expr {[lindex $group 1] eq "north" && [lindex $group 0] eq "clk" ? "column" : "wedge"}]
  set anchor [list $anchor_x [expr {$scheme eq "column" ? $midline : $anchor_y}]]

  # leaves with their flops and centres, in the order of the cut
  set leaves [dict create]
  foreach flop $pool {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaf_items {}
  dict for {leaf flops} $leaves {
    set xs [lmap flop $flops {lindex [centre_of $flop] 0}]
    set ys [lmap flop $flops {lindex [centre_of $flop] 1}]
    lappend leaf_items [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  if {$scheme eq "wedge"} {
    set keyed [lmap item $leaf_items {list [lindex $item 0] \
      [expr {atan2([lindex $item 2] - [lindex $anchor 1], [lindex $anchor 0] - [lindex $item 1])}]}]
  } else {
    set keyed [lmap item $leaf_items {list [lindex $item 0] [expr {double([lindex $item 1])}]}]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    set flops [dict get $leaves [lindex $item 0]]
    set items [lmap flop $flops {concat [list $flop] [centre_of $flop]}]
    lappend ordered {*}[out_and_back $items $scheme {*}$anchor]
  }

  # The chains take their old lengths in turn. Each chain's leaves then run
  # out and back, so that its two ends stay near the anchor.
  set start 0
  foreach bit $bits {
    set chain [dict get $chains $bit]
    set length [llength [dict get $chain members]]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set chain_leaves [dict create]
    foreach flop $members {
      dict lappend chain_leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set items {}
    dict for {leaf flops} $chain_leaves {
      set xs [lmap flop $flops {lindex [centre_of $flop] 0}]
      set ys [lmap flop $flops {lindex [centre_of $flop] 1}]
      lappend items [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set restitched {}
    foreach leaf [out_and_back $items $scheme {*}$anchor] {
      lappend restitched {*}[dict get $chain_leaves $leaf]
    }
    incr steps [dict size $chain_leaves]
    dict set chains $bit members $restitched
  }
}

# rewire: every scan input anew, each chain from its old entry net to the
# pin that leads to its port
set old_inputs {}
dict for {bit chain} $chains {
  foreach flop [dict get $chain members] {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net ne [dict get $chain entry]} {
      lappend old_inputs [$net getName]
    }
    $si disconnect
  }
  set exit [dict get $chain exit]
  if {$exit eq ""} {
    utl::error FLW 873 "Scan chain on bit $bit ends on its port without a cell."
  }
  $exit disconnect
}
dict for {bit chain} $chains {
  set driver [dict get $chain entry]
  foreach flop [dict get $chain members] {
    [$flop findITerm SI] connect $driver
    set driver [[$flop findITerm QN] getNet]
  }
  [dict get $chain exit] connect $driver
}

# repeaters that only fed old scan inputs
set removed 0
set pending [lsort -unique $old_inputs]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending [$input_net getName]
  }
}
utl::info FLW 872 "Scan chains restitched by clock leaf: [dict size $chains] chains, $steps leaf visits, $removed repeaters removed."
