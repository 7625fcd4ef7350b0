# Timing of a saved stage in one mode, at the slow corner for setup and the
# fast one for hold, with wires estimated from the placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out $::env(REPORT_OUT)
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out.setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $out.setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out.hold_ends.txt
puts [format "timing %s setup slow: worst %.1f ps, total %.1f ps" $::env(REPORT_MODE) \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "timing %s hold fast: worst %.1f ps" $::env(REPORT_MODE) [worst_slack -min -corner fast]]
