# Slice power grid. M1 and M2 rails along the rows, M5 and M6 straps over the
# whole core, the M6 straps are the slice's supply pins, where the top's M7
# straps land. The macros' M4 supply bars join the M5 straps that cross them,
# and the scoreboards have denser M5 straps of their own.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# The rails lie between M4 tracks, so each stack's M4 landing would take two
# tracks under every M5 strap, a column that global routing overflowed.
add_pdn_connect -grid core -layers {M2 M5} -ongrid M4
add_pdn_connect -grid core -layers {M5 M6}

# scoreboards
# A scoreboard draws 4.4 mW through 18 thin M4 bars a net. The core straps
# cross it only twice a net, 1.5 and 3.9 um from the middle of the bars, with
# two single V4 cuts on each bar, which left 4.7 mV of drop at the macro. It
# gets three strap pairs of its own, one pair at its middle, at the width
# of the kit's wide M4 to M5 power via (two bar cuts of 0.216 um).
set scoreboard [[ord::get_db] findMaster fakeregfile_64x64]
set scoreboard_width [ord::dbu_to_microns [$scoreboard getWidth]]
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset [expr {$scoreboard_width / 2 - $strap_pitch - ($strap_width + $strap_spacing) / 2}]

define_pdn_grid -name scoreboards -voltage_domains CORE -macro -cells [$scoreboard getName] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid scoreboards -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -snap_to_grid
add_pdn_connect -grid scoreboards -layers {M4 M5}
add_pdn_connect -grid scoreboards -layers {M5 M6}

# colour stores
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
