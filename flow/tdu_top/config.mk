# Top level: four slice instances around the spine, placed as hard macros

# design
export PLATFORM          = asap7
export DESIGN_NAME       = tdu_top
export DESIGN_NICKNAME   = tdu_top
export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast

# The slice abstract comes from the slice flow unless a view is named.
SLICE_VIEWS    ?= $(FLOW_DIR)/../build/tdu_slice/abstract
SLICE_LEF      ?= $(SLICE_VIEWS)/tdu_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/tdu_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/tdu_slice_fast.lib
export MACRO_LEFS        = $(SLICE_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LEFS  += $(MACRO_LEFS)
export ADDITIONAL_LIBS  += $(SLICE_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY   = fake.*

# The platform sets its own list after this file, so override keeps ours.
override DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*
export DONT_USE_CELLS

# Signals route up to M7 and M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# floorplan
# Two slice columns of 106.542 um, two 5 um edge strips and a 73 um spine,
# which first global routing showed to be the narrowest that crosses the
# midline without overflow. Two slice rows of 121.23 um with 4.1 um between.
export DIE_AREA          = 0 0 296.082 250.020
export CORE_AREA         = 0 0 296.082 250.020
export FOOTPRINT_TCL     = $(FLOW_DIR)/scripts/top_floorplan.tcl
export TAPCELL_TCL       = $(FLOW_DIR)/scripts/top_tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
# Over half the gap between the slice pairs, so no rows remain in it.
export MACRO_ROWS_HALO_Y = 2.1
export PDN_TCL           = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL      = $(FLOW_DIR)/scripts/top_pins.tcl

# place
export PLACE_DENSITY     = 0.55
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl
