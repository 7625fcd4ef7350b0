# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST

lassign $argv top out_dir sdc file_list
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries, the standard cells first so that their time unit (ps) holds
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib [concat $::env(SYNTH_MACRO_LIBS) $::env(SYNTH_BLOCK_LIBS)] {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)

# Flops with a scan twin only: DFFHQx4 has none, and the layout flow swaps
# the SDFH cells in after the floorplan. The RTL holds no latch and no
# asynchronous flop.
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Registers keep their names and polarity so that sign-off's register-by-register
# comparison against the RTL pairs every flop, constant ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources, flattened: the layout flow and sign-off read the level flat
set sources {}
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$sources

# constraints
# The port budgets source sign-off's helper, which lies outside the project.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# Vt mix
# SLVT leaks several times more than LVT, so it counts dearer than the default
# to keep it well under the quarter of all cells that the plan allows.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
