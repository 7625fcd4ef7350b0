# Timing of a saved stage in one mode, setup and hold at both corners. After
# the tree the clocks are propagated, and a routed stage reads its extracted
# parasitics; before that, wires are estimated from the placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
set spef [file rootname $::env(REPORT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set out $::env(REPORT_OUT)
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out.setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $out.setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out.hold_ends.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out.hold_paths.txt
foreach corner {slow fast} {
  puts [format "timing %s %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $::env(REPORT_MODE) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
