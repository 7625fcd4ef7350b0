# Top power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 over the whole die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# edge strips, from the slices' outer edges
set slice_left [$die xMax]
set slice_right [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    set box [$inst getBBox]
    set slice_left [expr {min($slice_left, [$box xMin])}]
    set slice_right [expr {max($slice_right, [$box xMax])}]
  }
}
set west_center [expr {([$core xMin] + $slice_left) / 2.0 / $dbu}]
set east_center [expr {($slice_right + [$core xMax]) / 2.0 / $dbu}]

# Vertical strap pairs are spaced so that one pair falls in the middle of each
# edge strip, which the strips need because they are too narrow to be reached
# from the spine. Pitch is rounded to 1 nm, not to a track.
proc strip_pitch {west east target} {
  set count [expr {max(1, round(($east - $west) / $target))}]
  return [expr {round(($east - $west) / $count * 1000.0) / 1000.0}]
}
proc strip_offset {west_center width spacing core_left} {
  return [expr {$west_center - $width - $spacing / 2.0 - $core_left}]
}
set core_left [expr {[$core xMin] / double($dbu)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# standard cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine and strip straps
set m5_pitch [strip_pitch $west_center $east_center 5.4]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
  -offset [strip_offset $west_center 0.12 0.072 $core_left]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the slices and the spine
set m7_pitch [strip_pitch $west_center $east_center 10.8]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch $m7_pitch \
  -offset [strip_offset $west_center 0.544 0.5 $core_left]

# M8 and M9 mesh, fed at the bumps on M9
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Cut pitches keep the V6 and V8 arrays inside the deck's spacing rules. The
# rails lie between M4 tracks, so the M4 landing of an M2 to M5 stack would
# take two tracks under each M5 strap, across the spine's horizontal buses.
# On the nearest track it takes one.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -ongrid M4
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Macro grids keep to the row halo, or they would cut into the rows beside them.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# slices: M7 straps land on their M6 supply pins
define_pdn_grid -name slice -macro -cells tdu_slice -voltage_domains CORE -halo $halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# descriptor memory: M5 straps cross its M4 supply pins
define_pdn_grid -name memory -macro -cells fakeram7_128x64 -voltage_domains CORE -halo $halo
add_pdn_connect -grid memory -layers {M4 M5}
