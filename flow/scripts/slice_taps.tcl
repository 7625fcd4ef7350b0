# Well taps and end caps. Rows are cut MACRO_ROWS_HALO around each macro, so
# the halo stays free of cells.

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# every row piece that is left must hold a tap
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lappend taps [$inst getBBox]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr bare
  }
}
puts "taps: [llength $taps] cells, $bare rows without one"
if {$bare > 0} {
  error "$bare rows have no tap"
}
