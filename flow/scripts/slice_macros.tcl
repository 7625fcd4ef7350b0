# Macro placement. The colour stores stand against the outer edge, one in
# each corner, turned so their pins face the core: MY at the bottom and R180
# at the top, so the two are mirror images and each one's 256 read data pins
# lie at the slice's end, away from the gap between them. Left at its foot,
# the upper store's read data all turned down past its corner into the gap,
# more wires than global routing had tracks for there. The scoreboards stand
# beside them, pins facing west, so the check logic sits in the channel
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

# A macro's M4 pins stand on the M4 track pitch counted from its origin,
# and the M4 tracks start at the die origin. So the macro's y must put its
# pins on those tracks as well as on a row, or the router finds no access to
# any of them. The phase is where the tracks fall against the macro's origin
# for its orientation; the search walks rows down (or up) from the value.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_offset [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

proc pin_phase {master orientation} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orientation in {MX R180}} {
            set centre [expr {[$master getHeight] - $centre}]
          }
          return [expr {($::track_offset - $centre) % $::track_pitch}]
        }
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}

proc on_pin_grid {value origin step phase direction} {
  set step_dbu [ord::microns_to_dbu $step]
  set target [ord::microns_to_dbu $value]
  set y [ord::microns_to_dbu [on_grid $value $origin $step]]
  set move [expr {$direction eq "up" ? $step_dbu : -$step_dbu}]
  if {($direction eq "up" && $y < $target) || ($direction ne "up" && $y > $target)} {
    incr y $move
  }
  for {set tries 0} {$tries < $::track_pitch} {incr tries} {
    if {($y - $phase) % $::track_pitch == 0} {
      return [ord::dbu_to_microns $y]
    }
    incr y $move
  }

  # No row puts the pins on tracks (a macro whose height is no multiple of
  # the pitch, flipped), so the macro leaves the row grid; the halo cuts the
  # rows around it wherever it stands.
  set y [expr {$target - (($target - $phase) % $::track_pitch)}]
  if {$direction eq "up" && $y < $target} {
    incr y $::track_pitch
  }
  return [ord::dbu_to_microns $y]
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
set colour_orientations {MY R180}
set colour_y [list \
  [on_pin_grid $core_bottom $core_bottom $row_height [pin_phase $colour_master MY] up] \
  [on_pin_grid [expr {$core_top - $colour_height}] $core_bottom $row_height [pin_phase $colour_master R180] down]]
foreach name $colour_stores y $colour_y orientation $colour_orientations {
  place_macro -macro_name $name -location [list $colour_x $y] -orientation $orientation -exact
}

# Scoreboards. The lower one is centred on its colour store. The upper one
# stands against the top edge of the core: centred, it was level with the
# feedthrough response pins of the spine edge (y 80 to 99 um), and those
# 273 wires had only M6 to cross it, more than M6 holds there. At the top it
# is level with the raster pins instead, whose first cells stand east of it.
set score_master [[$block findInst [lindex $scoreboards 0]] getMaster]
set score_height [ord::dbu_to_microns [$score_master getHeight]]
set score_x [on_grid [expr {$colour_x + $colour_width + $channel}] $core_left $site_width]
set score_y [list \
  [expr {[lindex $colour_y 0] + $colour_height / 2.0 - $score_height / 2.0}] \
  [expr {$core_top - $score_height}]]
foreach name $scoreboards y $score_y {
  set y [on_pin_grid $y $core_bottom $row_height [pin_phase $score_master R0] down]
  place_macro -macro_name $name -location [list $score_x $y] -orientation R0 -exact
}

# Soft blockage in front of the colour stores' pin edges. Each store's read
# and write data run along its pin edge, between the pins at the store's far
# end and the colour path in the gap between the stores, and global placement
# packed the collar muxes and the merge cells into the same column. Hold
# buffers and repairs may still be legalized in the strip.
set strip_width $::env(SLICE_PIN_EDGE_STRIP)
foreach name $colour_stores {
  set box [[$block findInst $name] getBBox]
  set strip_left [expr {[$box xMax] + [ord::microns_to_dbu $halo]}]
  set strip_right [expr {$strip_left + [ord::microns_to_dbu $strip_width]}]
  set strip [odb::dbBlockage_create $block $strip_left [$box yMin] $strip_right [$box yMax]]
  $strip setSoft
}

foreach name [concat $colour_stores $scoreboards] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
