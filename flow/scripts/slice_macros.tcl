# Macro placement. The colour stores stand against the outer edge, one in
# each corner, turned MY so their pins face the core. The scoreboards stand
# level with them, pins facing west, so the check logic sits in the channel
# between the two pin edges. The channel holds the halos and the hold-buffer
# depth in front of both pin edges.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

# Snaps a position to the site and row grid of the core.
proc on_grid {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set colour_stores [macros_of fakeram7_64x256]
set scoreboards [macros_of fakeregfile_64x64]
if {[llength $colour_stores] != 2 || [llength $scoreboards] != 2} {
  error "expected two colour stores and two scoreboards, found $colour_stores $scoreboards"
}

set halo $::env(MACRO_ROWS_HALO_X)
set hold_depth $::env(HOLD_BUFFER_DEPTH)
set channel [expr {2 * ($halo + $hold_depth)}]

# colour stores, attachment 0 low and attachment 1 high
set colour_master [[$block findInst [lindex $colour_stores 0]] getMaster]
set colour_width [ord::dbu_to_microns [$colour_master getWidth]]
set colour_height [ord::dbu_to_microns [$colour_master getHeight]]
set colour_x [on_grid $core_left $core_left $site_width]
set colour_y [list $core_bottom [on_grid [expr {$core_top - $colour_height}] $core_bottom $row_height]]
if {[lindex $colour_y 1] + $colour_height > $core_top} {
  set colour_y [lreplace $colour_y 1 1 [expr {[lindex $colour_y 1] - $row_height}]]
}
foreach name $colour_stores y $colour_y {
  place_macro -macro_name $name -location [list $colour_x $y] -orientation MY -exact
}

# scoreboards, centred on their colour store
set score_master [[$block findInst [lindex $scoreboards 0]] getMaster]
set score_height [ord::dbu_to_microns [$score_master getHeight]]
set score_x [on_grid [expr {$colour_x + $colour_width + $channel}] $core_left $site_width]
foreach name $scoreboards y $colour_y {
  set centre [expr {$y + $colour_height / 2.0 - $score_height / 2.0}]
  place_macro -macro_name $name -location [list $score_x [on_grid $centre $core_bottom $row_height]] -orientation R0 -exact
}

foreach name [concat $colour_stores $scoreboards] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
