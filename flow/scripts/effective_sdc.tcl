# A mode's constraints as the routed level reads them at one corner, with
# every port budget resolved to its reference register, so that the file
# stands alone without the procedures that the constraints source

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EFFECTIVE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(EFFECTIVE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(EFFECTIVE_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(EFFECTIVE_SDC)
puts "effective [file tail $::env(EFFECTIVE_MODE_SDC)] at $::env(CORNERS)"
