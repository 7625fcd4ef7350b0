# Slice partition, placed four times in the top (R0 on the west, MY on the east)

FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)

# design
export PLATFORM          = asap7
export DESIGN_NAME       = tdu_slice
export DESIGN_NICKNAME   = tdu_slice
export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS  += $(MACRO_LEFS)
export ADDITIONAL_LIBS  += $(MACRO_LIBS)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY   = fake.*
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1
export SLVT_LIMIT        = 25

# The platform sets its own list after this file, so override keeps ours.
# DFFHQx4 has no scan twin and SDFL is a falling-edge flop.
override DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*
export DONT_USE_CELLS

# floorplan
# Core of 116.802 x 119.07 um (2163 sites by 441 rows) for 54% starting
# utilization at the first synthesis: 3,420 um2 of cells, 490 um2 more for
# the scan twins of 6,678 flops, 26 um2 of taps and 3,580 um2 of macros.
# The height stays at the plan's 119 um, which the spine edge's pins need.
export DIE_AREA          = 0 0 118.962 121.23
export CORE_AREA         = 1.08 1.08 117.882 120.15
export FOOTPRINT_TCL     = $(FLOW_DIR)/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export HOLD_BUFFER_DEPTH = 10
# Width of the soft placement blockage in front of each colour store's pins
export SLICE_PIN_EDGE_STRIP = 4
export TAPCELL_TCL       = $(FLOW_DIR)/scripts/slice_taps.tcl
export TAP_DISTANCE      = 25
export PDN_TCL           = $(FLOW_DIR)/scripts/slice_pdn.tcl

# place
export PLACE_DENSITY     = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
# SLICE_SCAN_CHAINS of the package
export SCAN_CHAINS       = 24
export SCAN_CHAIN_LIMIT  = 350

# cts
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(FLOW_DIR)/scripts/cts_macro_clocks.tcl
export POST_CTS_TCL      = $(FLOW_DIR)/scripts/post_cts.tcl
export MACRO_CLOCK_PINS  = clk rclk wclk
# Times are in ps. Flat timing at the top reads hold inside the slice a few
# ps worse than the slice alone, so hold is repaired with that much in hand.
export HOLD_SLACK_MARGIN = 5

# grt
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/slice_grt.tcl
# A full route after the stage's repairs, whose incremental routes left a
# track over the reserve
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/slice_post_grt.tcl

# route
# The route stage drops HOLD_SLACK_MARGIN, so the routed hold repair gets
# the same margin under a name of its own.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_hold_eco.tcl
export ROUTE_HOLD_MARGIN = 5
