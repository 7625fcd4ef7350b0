# Pins by interface and edge, placed after the grid so that they avoid its straps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Hooks run inside a procedure, so the procedures below read these as globals.
set ::pin_length 0.4

# slices and spine
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    dict set slices $inst 1
  }
}
set spine_left [$die xMin]
set spine_right [$die xMax]
foreach inst [dict keys $slices] {
  set box [$inst getBBox]
  if {[$box xCenter] < [$die xCenter]} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set spine_center [expr {($spine_left + $spine_right) / 2}]

# Tracks of a layer across one edge, less those a supply strap covers
proc free_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_length $::pin_length
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2 + [$layer getPitch]}]
  if {$edge eq "N" || $edge eq "S"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set band [expr {round(2 * $pin_length * $dbu)}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        switch $edge {
          N {set near [expr {[$wire yMax] > [$die yMax] - $band}]}
          S {set near [expr {[$wire yMin] < [$die yMin] + $band}]}
          W {set near [expr {[$wire xMin] < [$die xMin] + $band}]}
          E {set near [expr {[$wire xMax] > [$die xMax] - $band}]}
        }
        if {!$near} {
          continue
        }
        if {$edge eq "N" || $edge eq "S"} {
          lappend blocked [list [expr {[$wire xMin] - $keep}] [expr {[$wire xMax] + $keep}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set ok 1
    foreach range $blocked {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend free $track
    }
  }
  return $free
}

proc put_pin {name layer_name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_length $::pin_length
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set along [expr {$position / double($dbu)}]
  switch $edge {
    N {set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $pin_length]}
    S {set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $pin_length]}
    W {set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $pin_length $width]}
    E {set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $pin_length $width]}
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
}

# Free track nearest a position, taken from a sorted list of free tracks
proc take_nearest {tracks_var used_var target} {
  upvar $tracks_var tracks
  upvar $used_var used
  set index [lsearch -sorted -integer -bisect $tracks $target]
  set best -1
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks]} {
        continue
      }
      if {![dict exists $used $candidate]} {
        if {$best < 0 || abs([lindex $tracks $candidate] - $target)
            < abs([lindex $tracks $best] - $target)} {
          set best $candidate
        }
      }
    }
    if {$best >= 0} {
      break
    }
  }
  dict set used $best 1
  return [lindex $tracks $best]
}

# Pins one every `stride` free tracks, from a position onwards in one direction
proc place_run {names layer_name edge start direction stride} {
  set tracks [free_tracks $layer_name $edge]
  set index [lsearch -sorted -integer -bisect $tracks $start]
  if {$direction < 0} {
    set index [expr {$index - ([llength $names] - 1) * $stride}]
  }
  if {$index < 0 || $index + ([llength $names] - 1) * $stride >= [llength $tracks]} {
    utl::error FLW 821 "Edge $edge has too few $layer_name tracks for [llength $names] pins."
  }
  foreach name $names {
    put_pin $name $layer_name $edge [lindex $tracks $index]
    incr index $stride
  }
}

# sort bus bits by name, then by index
proc bit_order {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?} $b -> base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set north {}
set links {}
set south_west {}
set south_east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    rast_* {lappend north $name}
    link* {lappend links $bterm}
    disp_* - scan_in* {lappend south_east $name}
    clk {}
    default {lappend south_west $name}
  }
}

# Links: each pin faces the feedthrough pin that it feeds or is fed from, on
# the nearest free M4 track of the slice's outer edge.
set tracks_west [free_tracks M4 W]
set tracks_east [free_tracks M4 E]
set used_west [dict create]
set used_east [dict create]
set unmatched 0
foreach bterm $links {
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $slices $inst]} {
      set target [$iterm getBBox]
      set slice_box [$inst getBBox]
    }
  }
  if {$target eq ""} {
    incr unmatched
    continue
  }
  if {[$slice_box xCenter] < [$die xCenter]} {
    put_pin [$bterm getName] M4 W [take_nearest tracks_west used_west [$target yCenter]]
  } else {
    put_pin [$bterm getName] M4 E [take_nearest tracks_east used_east [$target yCenter]]
  }
}
if {$unmatched > 0} {
  utl::error FLW 822 "$unmatched link pins connect to no slice feedthrough pin."
}

# Raster port at the north end of the spine
set north [lsort -command bit_order $north]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set north_start [expr {$spine_center - [llength $north] * $m5_pitch}]
place_run $north M5 N $north_start 1 2

# Clock in the middle of the south edge, the other south pins to each side
set clock_tracks [free_tracks M5 S]
set clock_used [dict create]
set clock_x [take_nearest clock_tracks clock_used [expr {([$die xMin] + [$die xMax]) / 2}]]
put_pin clk M5 S $clock_x
set side_offset [expr {round(2.0 * $dbu)}]
place_run [lsort -command bit_order $south_west] M5 S [expr {$clock_x - $side_offset}] -1 2
place_run [lsort -command bit_order $south_east] M5 S [expr {$clock_x + $side_offset}] 1 2
