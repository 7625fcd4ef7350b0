# Abstract of a level at one corner: that corner's timing view, and the LEF
# with the slow one. Only the one corner is loaded, since with both the fast
# view would take the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# The views SDC sets no driving cell, which the model would count into every
# arc as the clock port's driver.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model carries the tree's own delay in its arcs; the source latency
# belongs to the level above.
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
puts "abstract $corner from [file tail $::env(ABSTRACT_ODB)]"
