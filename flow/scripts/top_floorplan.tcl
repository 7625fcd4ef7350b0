# Top floorplan: slices, descriptor memory and placement blockages

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# link port buffer strips on the west and east edges, gap between the slice pairs
set strip_width 5.0
set pair_gap 4.0

# Slice origins sit on a multiple of both horizontal pin pitches (M4 and M6),
# so every spine and feedthrough pin lands on a top-level track in either
# orientation.
proc gcd {a b} {
  while {$b != 0} {
    set t $b
    set b [expr {$a % $b}]
    set a $t
  }
  return $a
}
set pitch_m4 [[[ord::get_db_tech] findLayer M4] getPitch]
set pitch_m6 [[[ord::get_db_tech] findLayer M6] getPitch]
set origin_grid [expr {$pitch_m4 * $pitch_m6 / [gcd $pitch_m4 $pitch_m6] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 801 "Expected four tdu_slice instances, found [llength $slices]."
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set west_x [snap $strip_width $origin_grid]
set east_x [snap [expr {$die_width - $strip_width - $slice_width}] $origin_grid]
set margin_y [expr {($die_height - 2 * $slice_height - $pair_gap) / 2.0}]
set south_y [snap $margin_y $origin_grid]
set north_y [snap_up [expr {$south_y + $slice_height + $pair_gap}] $origin_grid]

# Slice 0 is north-west, 1 north-east, 2 south-west and 3 south-east. The
# east slices are mirrored so that every feedthrough edge faces the die edge.
foreach inst $slices {
  set name [$inst getName]
  switch -glob -- $name {
    *slice0 {set location [list $west_x $north_y]; set orient R0}
    *slice1 {set location [list $east_x $north_y]; set orient MY}
    *slice2 {set location [list $west_x $south_y]; set orient R0}
    *slice3 {set location [list $east_x $south_y]; set orient MY}
    default {utl::error FLW 802 "Slice instance $name has no quadrant."}
  }
  place_macro -macro_name $name -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x
utl::info FLW 803 [format "Spine %.3f um wide, from x %.3f to %.3f." \
  [expr {$spine_right - $spine_left}] $spine_left $spine_right]

# Descriptor memory at the spine's south end, in the middle of the spine. Its
# pins face west, towards the dispatcher. Against a slice it would cover the
# test, BIST and scoreboard pins low on that slice's spine edge.
set memory_halo 2.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "tdu_slice"} {
    set memory_width [expr {[$master getWidth] / double($dbu)}]
    set memory_x [snap [expr {($spine_left + $spine_right - $memory_width) / 2.0}] $origin_grid]
    set memory_y [expr {$south_y + $memory_halo}]
    place_macro -macro_name [$inst getName] -location [list $memory_x $memory_y] -orientation R0
    $inst setPlacementStatus FIRM
  }
}

# Placement blockages over the gaps between the north and south slices
foreach x [list $west_x $east_x] {
  set x1 [expr {round($x * $dbu)}]
  set x2 [expr {round(($x + $slice_width) * $dbu)}]
  set y1 [expr {round(($south_y + $slice_height) * $dbu)}]
  set y2 [expr {round($north_y * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
