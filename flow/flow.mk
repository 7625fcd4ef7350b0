# Layout flow. Each level is synthesized, then taken through the ORFS stages,
# which save a database after every stage under build/<level>/. Every stage
# has its own rule, so make restarts from the first stage whose inputs
# changed: the netlist, the constraints, its section of the level's
# config.mk or its hook scripts.

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/scripts
ASAP7_CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LEVELS := tdu_slice tdu_top

# $(call design_files,LEVEL,BLACK_BOXES) lists the level's own RTL from its
# design file
design_files = $(shell $(PYTHON) $(FLOW_SCRIPTS)/level_files.py designs/$(1).json \
  $(foreach box,$(2),--box $(box)) || echo missing-file-list)

# slice
tdu_slice_RTL ?= $(call design_files,tdu_slice)
tdu_slice_SDC ?= constraints/tdu_slice_flow.sdc
tdu_slice_CLOCKS := clk
tdu_slice_SCAN_OUTPUTS := scan_out
tdu_slice_BLACKBOXES :=
tdu_slice_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
tdu_slice_BLOCK_LIBS :=
tdu_slice_LEFS := $(ASAP7_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
tdu_slice_HOOKS_2_1_floorplan := $(FLOW_SCRIPTS)/slice_pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
tdu_slice_HOOKS_2_2_floorplan_macro := $(FLOW_SCRIPTS)/slice_macros.tcl
tdu_slice_HOOKS_2_3_floorplan_tapcell := $(FLOW_SCRIPTS)/slice_taps.tcl
tdu_slice_HOOKS_2_4_floorplan_pdn := $(FLOW_SCRIPTS)/slice_pdn.tcl
tdu_slice_HOOKS_3_3_place_gp := $(FLOW_SCRIPTS)/scan_stitch.tcl
tdu_slice_HOOKS_4_1_cts := $(FLOW_SCRIPTS)/cts_macro_clocks.tcl $(FLOW_SCRIPTS)/post_cts.tcl \
  $(FLOW_SCRIPTS)/macro_clock_balance.tcl
tdu_slice_HOOKS_5_1_grt := $(FLOW_SCRIPTS)/slice_grt.tcl $(FLOW_SCRIPTS)/macro_clock_balance.tcl
tdu_slice_HOOKS_5_2_route := $(FLOW_SCRIPTS)/route_hold_eco.tcl

# The slice's abstract, which the top reads in place of the slice
SLICE_VIEWS := $(BUILD)/tdu_slice/abstract
SLICE_VIEW_FILES := $(SLICE_VIEWS)/tdu_slice.lef $(SLICE_VIEWS)/tdu_slice_slow.lib $(SLICE_VIEWS)/tdu_slice_fast.lib \
  $(SLICE_VIEWS)/tdu_slice_typical.lib

# top, with the slice as a hardened block. Synthesis always keeps the slice
# a black box with the ports of its RTL, as in CI, so the top's netlist does
# not depend on whether the slice's views stood when make read this file: a
# clean build synthesized it without them, and a second make with them
# synthesized it again, differently. Placement and the later stages time the
# slice by its views.
tdu_top_RTL ?= $(call design_files,tdu_top,tdu_slice)
tdu_top_SDC ?= constraints/tdu_top_flow.sdc
tdu_top_CLOCKS := clk ring_clk
tdu_top_SCAN_OUTPUTS := scan_out
tdu_top_BLACKBOXES := tdu_slice
tdu_top_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
tdu_top_BLOCK_LIBS :=
tdu_top_LEFS := $(ASAP7_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram7_128x64.lef $(SLICE_VIEWS)/tdu_slice.lef
tdu_top_STAGE_INPUTS := $(SLICE_VIEW_FILES)
# The routing capacity script is read at the floorplan, which keeps its
# settings for placement and routing.
tdu_top_HOOKS_2_1_floorplan := $(FLOW_SCRIPTS)/top_floorplan.tcl $(FLOW_SCRIPTS)/top_grt.tcl \
  $(FLOW_SCRIPTS)/top_scan_swap.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
tdu_top_HOOKS_2_3_floorplan_tapcell := $(FLOW_SCRIPTS)/top_tapcell.tcl
tdu_top_HOOKS_2_4_floorplan_pdn := $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/top_pins.tcl
tdu_top_HOOKS_3_3_place_gp := $(FLOW_SCRIPTS)/top_global_place.tcl $(FLOW_SCRIPTS)/top_strip_cells.tcl \
  $(FLOW_SCRIPTS)/top_scan_stitch.tcl
tdu_top_HOOKS_4_1_cts := $(FLOW_SCRIPTS)/top_cts.tcl $(FLOW_SCRIPTS)/top_post_cts.tcl \
  $(FLOW_SCRIPTS)/top_scan_reorder.tcl
tdu_top_HOOKS_5_1_grt := $(FLOW_SCRIPTS)/top_grt.tcl $(FLOW_SCRIPTS)/top_post_grt.tcl
tdu_top_HOOKS_6_report := $(FLOW_SCRIPTS)/top_final_report.tcl $(FLOW_SCRIPTS)/top_slice_clock_eco.tcl

# config.mk sections read by each stage
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
  5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_report
STAGE_SECTIONS_1_synth := design
STAGE_SECTIONS_2_1_floorplan := design floorplan
STAGE_SECTIONS_2_2_floorplan_macro := design floorplan
STAGE_SECTIONS_2_3_floorplan_tapcell := design floorplan
STAGE_SECTIONS_2_4_floorplan_pdn := design floorplan
STAGE_SECTIONS_3_1_place_gp_skip_io := design place
STAGE_SECTIONS_3_2_place_iop := design place
STAGE_SECTIONS_3_3_place_gp := design place
STAGE_SECTIONS_3_4_place_resized := design place
STAGE_SECTIONS_3_5_place_dp := design place
STAGE_SECTIONS_4_1_cts := design cts
STAGE_SECTIONS_5_1_grt := design grt
STAGE_SECTIONS_5_2_route := design route
STAGE_SECTIONS_5_3_fillcell := design route
STAGE_SECTIONS_6_1_fill := design final
STAGE_SECTIONS_6_report := design final

# $(call orfs,LEVEL) runs the ORFS makefile for a level; targets follow
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_DIR=$(CURDIR)/flow \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(BUILD)/$(1)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  SDC_FILE=$(abspath $($(1)_SDC)) \
  LEVEL_SDC=$(abspath $($(1)_SDC)) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  $(if $($(1)_CTS_ARGS),CTS_ARGS="$($(1)_CTS_ARGS)") \
  QT_QPA_PLATFORM=offscreen

results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

# $(call picture,LEVEL,DEF,PNG_STEM,VIEW) draws a DEF in OpenROAD's GUI
# without a screen
picture = PICTURE_LEFS="$($(1)_LEFS)" PICTURE_DEF=$(abspath $(2)) PICTURE_OUT=$(abspath $(3)) \
  PICTURE_VIEW=$(4) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_splash -threads $(THREADS) $(FLOW_SCRIPTS)/layout_picture.tcl > $(3).log 2>&1 || \
  { tail -20 $(3).log; exit 1; }; ls $(abspath $(3))*.png

define level_flow
$(1)_RESULTS := $(call results,$(1))
$(1)_REPORTS := $(call reports,$(1))
$(1)_LOGS := $(call logs,$(1))
$(1)_SYNTH := $(BUILD)/$(1)/synth

# file list, rewritten only when the list itself changes
$(BUILD)/$(1)/files.f: designs/$(1).json $(FLOW_SCRIPTS)/level_files.py | $(BUILD)/$(1)/.dir
	printf '%s\n' $$(abspath $$($(1)_RTL)) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/.dir:
	mkdir -p $(BUILD)/$(1)/stamps
	touch $$@

# A section's stamp changes only when the section's text does.
$(BUILD)/$(1)/stamps/%.mk: flow/$(1)/config.mk | $(BUILD)/$(1)/.dir
	awk -v section="$$*" '/^# [a-z]+$$$$/ { current = $$$$2; next } current == section' $$< > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The tree step's arguments, where tools/tools.mk gives the level any, kept
# as a stamp that changes only with their text.
$(BUILD)/$(1)/stamps/cts_args.txt: tools/tools.mk | $(BUILD)/$(1)/.dir
	echo '$$($(1)_CTS_ARGS)' > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# synthesis
$(1)_SDC_FILES = $$(wildcard $$(dir $$($(1)_SDC))$(1)*.sdc)

$$($(1)_SYNTH)/$(1).v: $(BUILD)/$(1)/files.f $$($(1)_RTL) $$($(1)_SDC_FILES) $$($(1)_BLOCK_LIBS) tools/synth.tcl tools/tools.mk
	$$(call synthesize,$(1),$$($(1)_SYNTH),$$($(1)_SDC),$(BUILD)/$(1)/files.f,$$($(1)_BLACKBOXES),$$($(1)_MACRO_LIBS),$$($(1)_BLOCK_LIBS))
	grep -E '^(cells|registers|area|worst slack)' $$($(1)_SYNTH)/results.txt

# Copied only when it differs, so an unchanged netlist keeps the later stages.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_SYNTH)/$(1).v
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

# The level's SDC sources its neighbours, so the flow's copy sources it in place.
$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC_FILES)
	mkdir -p $$(@D)
	echo "source $$(abspath $$($(1)_SDC))" > $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$($(1)_STAGE_INPUTS)

# floorplan
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb
$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb
$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb
$$($(1)_RESULTS)/2_4_floorplan_pdn.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_4_floorplan_pdn.odb
	$$(call orfs,$(1)) do-2_floorplan do-2_floorplan.sdc

# place
$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb
$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb
$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
$$($(1)_RESULTS)/3_5_place_dp.odb: $$($(1)_RESULTS)/3_4_place_resized.odb
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_5_place_dp.odb
	$$(call orfs,$(1)) do-3_place do-3_place.sdc

# clock tree
$$($(1)_RESULTS)/4_1_cts.odb: $$($(1)_RESULTS)/3_place.odb $(BUILD)/$(1)/stamps/cts_args.txt
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/4_1_cts.odb
	$$(call orfs,$(1)) do-4_cts

# route: global route, detailed route, fill cells
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_2_route.odb
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_3_fillcell.odb
	$$(call orfs,$(1)) do-5_route do-5_route.sdc

# finish: metal fill, the final database, DEF, netlist and parasitics, GDS
$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/5_route.odb
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_HOOKS_6_report) \
    $$(foreach section,$$(STAGE_SECTIONS_6_report),$(BUILD)/$(1)/stamps/$$(section).mk)
	$$(call orfs,$(1)) do-6_report
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call orfs,$(1)) do-gds

$$(foreach stage,$$(filter-out 6_report,$$(STAGES)),\
  $$(eval $$($(1)_RESULTS)/$$(stage).odb: $$($(1)_HOOKS_$$(stage)) \
    $$(foreach section,$$(STAGE_SECTIONS_$$(stage)),$(BUILD)/$(1)/stamps/$$(section).mk)))

$$($(1)_RESULTS)/%.odb:
	$$(call orfs,$(1)) do-$$*

# checks on the placed level, and the views the later steps read
# They are written from the legalized placement, so every cell stands on a
# row.
$(BUILD)/$(1)/placed/$(1).def: $$($(1)_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/check_placed.tcl
	mkdir -p $$(@D)
	cd $$(@D) && PLACED_ODB=$$(abspath $$<) PLACED_DIR=$$(abspath $$(@D)) LEVEL=$(1) \
	  RESULTS_DIR=$$(abspath $$($(1)_RESULTS)) \
	  $$(call orfs,$(1)) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/check_placed.tcl > check_placed.log 2>&1 || \
	  { tail -30 check_placed.log; exit 1; }
	grep -E '^(check|timing)' $$(@D)/check_placed.log

$(BUILD)/$(1)/placed/$(1)_floorplan.def: $$($(1)_RESULTS)/2_floorplan.odb
	mkdir -p $$(@D)
	ODB_FILE=$$(abspath $$<) DEF_FILE=$$(abspath $$@) $$(call orfs,$(1)) -s run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_floorplan_def > /dev/null

# views of the finished level
$(BUILD)/$(1)/final/$(1).def: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.def $$@
	cp $$($(1)_RESULTS)/6_final.v $(BUILD)/$(1)/final/$(1).v
$(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).def
$(BUILD)/$(1)/final/$(1).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# pictures
$(BUILD)/$(1)/placed/$(1)_placed.png: $(BUILD)/$(1)/placed/$(1).def $(FLOW_SCRIPTS)/layout_picture.tcl $(FLOW_SCRIPTS)/layout_view.tcl
	$$(call picture,$(1),$$<,$$(basename $$@),placed)
$(BUILD)/$(1)/final/$(1)_routed.png: $(BUILD)/$(1)/final/$(1).def $(FLOW_SCRIPTS)/layout_picture.tcl $(FLOW_SCRIPTS)/layout_view.tcl
	$$(call picture,$(1),$$<,$$(basename $$@),routed)
endef

$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# $(call report_mode,LEVEL,STAGE,MODE[,propagated]) times a saved stage in
# one mode
report_mode = mkdir -p $(BUILD)/$(1)/timing && \
  $(if $(4),REPORT_PROPAGATED=1) REPORT_ODB=$(abspath $(call results,$(1)))/$(2).odb \
  REPORT_SDC=$(abspath constraints/$(1)_$(3).sdc) REPORT_MODE=$(3) \
  REPORT_OUT=$(abspath $(BUILD)/$(1)/timing/$(2)_$(3)) \
  $(call orfs,$(1)) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/report_mode.tcl \
  RUN_LOG_NAME_STEM=report_$(2)_$(3) | grep '^timing'

# $(call clock_report,LEVEL,STAGE[,SCRIPT]) records the clock tree of a saved
# stage, one corner a session; the top has a script of its own
clock_report = mkdir -p $(BUILD)/$(1)/clock && \
  $(foreach corner,slow fast,CLOCK_ODB=$(abspath $(call results,$(1)))/$(2).odb \
    CLOCK_SDC=$(abspath constraints/$(1)_func.sdc) CLOCK_CORNER=$(corner) \
    CLOCK_OUT=$(abspath $(BUILD)/$(1)/clock/$(2)_$(corner).txt) \
    $(call orfs,$(1)) -s run RUN_SCRIPT=$(CURDIR)/$(or $(3),$(FLOW_SCRIPTS)/clock_report.tcl) \
    CORNERS=$(corner) RUN_LOG_NAME_STEM=clock_$(2)_$(corner) > /dev/null && ) \
  cat $(BUILD)/$(1)/clock/$(2)_slow.txt $(BUILD)/$(1)/clock/$(2)_fast.txt

# slice steps; CI runs slice-ci
.PHONY: slice-synth slice-floorplan slice-place slice-equivalence slice-floorplan-check slice-floorplan-check-case \
  slice-place-check-case slice-picture slice-cts slice-clock slice-timing slice-final-timing slice-grt slice-route slice-final \
  slice-abstract slice-routed-picture slice-final-equivalence slice-signoff-partial slice-ci
slice-synth: $(tdu_slice_SYNTH)/tdu_slice.v
slice-floorplan: $(tdu_slice_RESULTS)/2_floorplan.odb
slice-place: $(BUILD)/tdu_slice/placed/tdu_slice.def
slice-equivalence: $(BUILD)/tdu_slice/placed/tdu_slice.def
	$(call equivalence,tdu_slice,$(BUILD)/tdu_slice/files.f,$(BUILD)/tdu_slice/placed/tdu_slice.v,$(tdu_slice_SYNTH)/stages,$(BUILD)/tdu_slice/equivalence,$(tdu_slice_CLOCKS),$(tdu_slice_SCAN_OUTPUTS),$(tdu_slice_MACRO_LIBS))
slice-final-equivalence: $(BUILD)/tdu_slice/final/tdu_slice.v
	$(call equivalence,tdu_slice,$(BUILD)/tdu_slice/files.f,$<,$(tdu_slice_SYNTH)/stages,$(BUILD)/tdu_slice/final/equivalence,$(tdu_slice_CLOCKS),$(tdu_slice_SCAN_OUTPUTS),$(tdu_slice_MACRO_LIBS))
slice-floorplan-check: $(BUILD)/tdu_slice/placed/tdu_slice.def $(BUILD)/tdu_slice/placed/tdu_slice_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --config flow/tdu_slice/config.mk --limits signoff/tdu_slice.limits.toml \
	  --floorplan-def $(BUILD)/tdu_slice/placed/tdu_slice_floorplan.def --placed-def $(BUILD)/tdu_slice/placed/tdu_slice.def \
	  $(foreach lef,$(tdu_slice_LEFS),--lef $(lef))
# The check must refuse the bad slice kept among the test cases.
slice-floorplan-check-case:
	! $(PYTHON) scripts/check_floorplan.py --config flow/tdu_slice/config.mk --limits signoff/tdu_slice.limits.toml \
	  --floorplan-def tests/cases/check_floorplan/bad_slice.def --placed-def tests/cases/check_floorplan/bad_slice.def \
	  $(foreach lef,$(tdu_slice_LEFS),--lef $(lef))
# The placed-level check must refuse constraints that miss ports and endpoints.
slice-place-check-case: $(tdu_slice_RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)/tdu_slice/place_check_case
	! PLACED_ODB=$(abspath $<) PLACED_DIR=$(abspath $(BUILD)/tdu_slice/place_check_case) LEVEL=tdu_slice \
	  $(call orfs,tdu_slice) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/check_placed.tcl \
	  SDC_FILE=$(abspath tests/cases/check_placed/bad_constraints.sdc) RUN_LOG_NAME_STEM=place_check_case \
	  > $(BUILD)/tdu_slice/place_check_case/check.log 2>&1
	grep -E '^check (unmatched|unconstrained)' $(BUILD)/tdu_slice/place_check_case/check.log
slice-picture: $(BUILD)/tdu_slice/placed/tdu_slice_placed.png
slice-cts: $(tdu_slice_RESULTS)/4_cts.odb
slice-clock: $(BUILD)/tdu_slice/clock/4_1_cts_slow.txt
$(BUILD)/tdu_slice/clock/4_1_cts_slow.txt: $(tdu_slice_RESULTS)/4_1_cts.odb $(FLOW_SCRIPTS)/clock_report.tcl
	$(call clock_report,tdu_slice,4_1_cts)
slice-timing: $(tdu_slice_RESULTS)/3_3_place_gp.odb
	$(foreach mode,func bist shift,$(call report_mode,tdu_slice,3_3_place_gp,$(mode)) && ) true
slice-final-timing: $(tdu_slice_RESULTS)/6_final.odb
	$(foreach mode,func bist shift,$(call report_mode,tdu_slice,6_final,$(mode),propagated) && ) true
slice-grt: $(tdu_slice_RESULTS)/5_1_grt.odb
slice-route: $(tdu_slice_RESULTS)/5_route.odb
slice-final: $(BUILD)/tdu_slice/final/tdu_slice.def $(BUILD)/tdu_slice/final/tdu_slice.gds \
  $(BUILD)/tdu_slice/final/tdu_slice_routed.png $(BUILD)/tdu_slice/clock/6_final_slow.txt
$(BUILD)/tdu_slice/clock/6_final_slow.txt: $(tdu_slice_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/clock_report.tcl
	$(call clock_report,tdu_slice,6_final)
slice-routed-picture: $(BUILD)/tdu_slice/final/tdu_slice_routed.png
slice-ci: slice-synth slice-floorplan slice-place slice-equivalence slice-floorplan-check

# $(call abstract,LEVEL,STAGE,SDC,DIR,CORNER) writes a level's LEF and its
# Liberty view at one corner, in a session with that corner alone
abstract = ABSTRACT_ODB=$(abspath $(call results,$(1)))/$(2).odb \
  ABSTRACT_SDC=$(abspath $(3)) ABSTRACT_DIR=$(abspath $(4)) \
  ABSTRACT_CORNER=$(5) $(call orfs,$(1)) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/abstract.tcl \
  CORNERS=$(5) RUN_LOG_NAME_STEM=abstract_$(5) > $(4)/abstract_$(5).log 2>&1 || \
  { tail -20 $(4)/abstract_$(5).log; exit 1; }

# Slice abstract: LEF and one Liberty view a corner (the typical one for
# sign-off at the top), from the views SDC. SLICE_ABSTRACT_FROM = 4_cts lets
# the top start before the slice is routed.
SLICE_ABSTRACT_FROM ?= 6_final
slice_abstract = $(call abstract,tdu_slice,$(SLICE_ABSTRACT_FROM),constraints/tdu_slice_views.sdc,$(SLICE_VIEWS),$(1))
slice-abstract: $(SLICE_VIEW_FILES)
$(SLICE_VIEWS)/tdu_slice_slow.lib: $(tdu_slice_RESULTS)/$(SLICE_ABSTRACT_FROM).odb $(FLOW_SCRIPTS)/abstract.tcl constraints/tdu_slice_views.sdc
	mkdir -p $(@D)
	$(call slice_abstract,slow)
$(SLICE_VIEWS)/tdu_slice_fast.lib: $(SLICE_VIEWS)/tdu_slice_slow.lib
	$(call slice_abstract,fast)
$(SLICE_VIEWS)/tdu_slice_typical.lib: $(SLICE_VIEWS)/tdu_slice_slow.lib
	$(call slice_abstract,typical)
$(SLICE_VIEWS)/tdu_slice.lef: $(SLICE_VIEWS)/tdu_slice_slow.lib

# Sign-off of the routed slice, timing and layout checks only
slice-signoff-partial: $(BUILD)/tdu_slice/final/tdu_slice.def $(BUILD)/tdu_slice/final/tdu_slice.gds
	$(SIGNOFF) run signoff/tdu_slice.toml -j $(THREADS) --only slack,electrical,clocks,placement,routing \
	  --out $(BUILD)/signoff-slice-partial

# top steps; CI runs top-synth and the early sign-off on its netlist
.PHONY: top-synth top-floorplan top-place top-picture top-congestion top-power-sources top-early top-clock \
  top-scan-check top-scan-check-case top-grt top-route top-final top-routed-picture top-signoff-partial
top-synth: $(tdu_top_SYNTH)/tdu_top.v
top-floorplan: $(tdu_top_RESULTS)/2_floorplan.odb
top-place: $(BUILD)/tdu_top/placed/tdu_top.def
top-picture: $(BUILD)/tdu_top/placed/tdu_top_placed.png
top-congestion: $(tdu_top_RESULTS)/3_place.odb
	$(call orfs,tdu_top) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/top_congestion.tcl \
	  RUN_LOG_NAME_STEM=3_congestion
# The bumps' feed points on the routed top's M9 straps must equal the
# committed copy that the top's sign-off configuration includes.
top-power-sources: $(BUILD)/tdu_top/final/tdu_top.def
	$(PYTHON) scripts/top_power_sources.py $< > $(BUILD)/tdu_top/final/power_sources.toml
	cmp $(BUILD)/tdu_top/final/power_sources.toml signoff/tdu_top_power.toml || \
	  { echo "signoff/tdu_top_power.toml differs from the routed top's straps"; exit 1; }
top-early: $(BUILD)/tdu_top/placed/tdu_top.def
	$(SIGNOFF) run signoff/tdu_top.toml -j $(THREADS) --early $<
top-clock: $(BUILD)/tdu_top/clock/4_1_cts_slow.txt
$(BUILD)/tdu_top/clock/4_1_cts_slow.txt: $(tdu_top_RESULTS)/4_1_cts.odb $(FLOW_SCRIPTS)/top_clock_report.tcl \
  $(BUILD)/tdu_slice/clock/6_final_slow.txt
	CLOCK_BLOCK_REPORTS="tdu_slice=$(abspath $(BUILD))/tdu_slice/clock/6_final_@CORNER@.txt" \
	  $(call clock_report,tdu_top,4_1_cts,$(FLOW_SCRIPTS)/top_clock_report.tcl)

# top scan chains: lengths, clock domains, first stages and pass-through
top-scan-check: $(BUILD)/tdu_top/placed/tdu_top.def
	$(PYTHON) scripts/check_top_scan.py $<
# The check must refuse the bad top kept among the test cases.
top-scan-check-case:
	! $(PYTHON) scripts/check_top_scan.py tests/cases/check_top_scan/bad_top.def \
	  --config tests/cases/check_top_scan/config.mk --package tests/cases/check_top_scan/tdu_pkg.sv

# top routing and final views; the GDS merge takes the routed slice
top-grt: $(tdu_top_RESULTS)/5_1_grt.odb
top-route: $(tdu_top_RESULTS)/5_route.odb
$(tdu_top_RESULTS)/6_final.gds: $(BUILD)/tdu_slice/final/tdu_slice.gds
top-final: $(BUILD)/tdu_top/final/tdu_top.def $(BUILD)/tdu_top/final/tdu_top.gds \
  $(BUILD)/tdu_top/final/tdu_top_routed.png
	$(PYTHON) scripts/check_top_scan.py $(BUILD)/tdu_top/final/tdu_top.def
top-routed-picture: $(BUILD)/tdu_top/final/tdu_top_routed.png

# Sign-off of the routed top, timing and layout checks only
top-signoff-partial: $(BUILD)/tdu_top/final/tdu_top.def $(BUILD)/tdu_top/final/tdu_top.gds
	$(SIGNOFF) run signoff/tdu_top.toml -j $(THREADS) --only slack,electrical,clocks,placement,routing \
	  --out $(BUILD)/signoff-top-partial
