# Macro placement. The colour stores stand against the outer edge, turned so
# their pins face the core, and meet at the core's mid-height with only their
# halos between them: R180 below and MY above, so the two are mirror images
# and each one's 256 read data pins lie next to the other's. The compute
# response takes bit i of one store or the other, so the read data mux of
# each bit stands between two pins 6 to 31 um apart, level with the
# compute pins at mid-height on the spine edge. With a store in each corner
# and the read data at the slice's ends, those two pins stood about 100 um
# apart and every read data wire ran along the pin edges to the gap between
# the stores, where global routing kept 1 to 33 edges over its reserve in
# every variant tried (runs R20 and R26). The scoreboards stand at the foot
# and the head of the core, pins facing west, so the check logic sits in the
# channel between the pin edges. The channel holds the halos and the
# hold-buffer depth in front of both pin edges.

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

# colour stores, attachment 0 low and attachment 1 high, meeting at the
# core's mid-height with only their halos between them
set colour_master [[$block findInst [lindex $colour_stores 0]] getMaster]
set colour_width [ord::dbu_to_microns [$colour_master getWidth]]
set colour_height [ord::dbu_to_microns [$colour_master getHeight]]
set colour_x [on_grid $core_left $core_left $site_width]
set colour_orientations {R180 MY}
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set colour_y [list \
  [on_pin_grid [expr {$core_middle - $halo - $colour_height}] $core_bottom $row_height [pin_phase $colour_master R180] down] \
  [on_pin_grid [expr {$core_middle + $halo}] $core_bottom $row_height [pin_phase $colour_master MY] up]]
foreach name $colour_stores y $colour_y orientation $colour_orientations {
  place_macro -macro_name $name -location [list $colour_x $y] -orientation $orientation -exact
}

# Scoreboards, against the foot and the head of the core. Over a scoreboard
# only M6 runs across, and the request feedthrough leaves the spine edge at
# y 11 to 36 um: a scoreboard centred on that band (as the lower one was) had
# its M6 a track over the reserve there, and at the foot of the core the band
# clears its top. The upper one stands against the head of the core for the
# same reason: centred, it was level with the feedthrough response pins of
# the spine edge (y 80 to 99 um), whose 273 wires had only M6 to cross it.
set score_master [[$block findInst [lindex $scoreboards 0]] getMaster]
set score_height [ord::dbu_to_microns [$score_master getHeight]]
set score_x [on_grid [expr {$colour_x + $colour_width + $channel}] $core_left $site_width]
set score_y [list \
  $core_bottom \
  [expr {$core_top - $score_height}]]
foreach name $scoreboards y $score_y direction {up down} {
  set y [on_pin_grid $y $core_bottom $row_height [pin_phase $score_master R0] $direction]
  place_macro -macro_name $name -location [list $score_x $y] -orientation R0 -exact
}

# Soft blockage in front of the colour stores' pin edges. Each store's data
# run along its pin edge, between its read data pins and its write data pins
# 19.5 um further out, and global placement packed the collar muxes and the
# merge cells into the same column. Hold buffers and repairs may still be
# legalized in the strip.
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
