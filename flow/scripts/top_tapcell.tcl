# Rows, end caps and well taps

set tap_name $::env(TAP_CELL_NAME)

# Rows beside the slices stay down to a few microns wide, because the edge
# strips must keep their rows for the link port buffers.
tapcell \
  -distance 25 \
  -tapcell_master $tap_name \
  -endcap_master $tap_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2

# The edge strips are too narrow for tapcell's own spacing, so every strip row
# gets a tap in its middle unless one is already there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_name]
set die [$block getDieArea]

set slice_left [$die xMax]
set slice_right [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    set box [$inst getBBox]
    set slice_left [expr {min($slice_left, [$box xMin])}]
    set slice_right [expr {max($slice_right, [$box xMax])}]
  }
}

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set strip_rows 0
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $slice_left && [$box xMin] < $slice_right} {
    continue
  }
  incr strip_rows
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $tap_master "STRIPTAP_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
}
utl::info FLW 811 "Edge strips: $strip_rows rows, $added taps added."
