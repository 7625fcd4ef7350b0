# Layout flow. Each level is synthesized, then taken through the ORFS stages,
# which save a database after every stage under build/<level>/. Every stage
# has its own rule, so make restarts from the first stage whose inputs
# changed: the netlist, the constraints, its section of the level's
# config.mk or its hook scripts.

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/scripts
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
  $(ASAP7_DIR)/lef/fakeram7_128x64.lef

LEVELS := tdu_slice tdu_top
RTL_FILES := rtl/tdu_pkg.sv $(filter-out rtl/tdu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# slice
tdu_slice_RTL ?= $(RTL_FILES)
tdu_slice_SDC ?= constraints/tdu_slice_flow.sdc
tdu_slice_CLOCKS := clk
tdu_slice_SCAN_OUTPUTS := scan_out
tdu_slice_BLACKBOXES :=
tdu_slice_HOOKS_2_1_floorplan := $(FLOW_SCRIPTS)/slice_pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
tdu_slice_HOOKS_2_2_floorplan_macro := $(FLOW_SCRIPTS)/slice_macros.tcl
tdu_slice_HOOKS_2_3_floorplan_tapcell := $(FLOW_SCRIPTS)/slice_taps.tcl
tdu_slice_HOOKS_2_4_floorplan_pdn := $(FLOW_SCRIPTS)/slice_pdn.tcl
tdu_slice_HOOKS_3_3_place_gp := $(FLOW_SCRIPTS)/scan_stitch.tcl
tdu_slice_HOOKS_4_1_cts := $(FLOW_SCRIPTS)/cts_macro_clocks.tcl $(FLOW_SCRIPTS)/post_cts.tcl

# top, with the slice as a hardened block
tdu_top_RTL ?= $(RTL_FILES)
tdu_top_SDC ?= constraints/tdu_top_flow.sdc
tdu_top_CLOCKS := clk ring_clk
tdu_top_SCAN_OUTPUTS := scan_out
tdu_top_BLACKBOXES := tdu_slice
tdu_top_HOOKS_2_1_floorplan := $(FLOW_SCRIPTS)/top_floorplan.tcl
tdu_top_HOOKS_2_3_floorplan_tapcell := $(FLOW_SCRIPTS)/top_tapcell.tcl
tdu_top_HOOKS_2_4_floorplan_pdn := $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/top_pins.tcl

# config.mk sections read by each stage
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
  QT_QPA_PLATFORM=offscreen

results = $(BUILD)/$(1)/results/asap7/$(1)/base

define level_flow
$(1)_RESULTS := $(call results,$(1))
$(1)_SYNTH := $(BUILD)/$(1)/synth

# file list
$(BUILD)/$(1)/files.f: $$($(1)_RTL) | $(BUILD)/$(1)/.dir
	printf '%s\n' $$(abspath $$($(1)_RTL)) > $$@

$(BUILD)/$(1)/.dir:
	mkdir -p $(BUILD)/$(1)/stamps
	touch $$@

# A section's stamp changes only when the section's text does.
$(BUILD)/$(1)/stamps/%.mk: flow/$(1)/config.mk | $(BUILD)/$(1)/.dir
	awk -v section="$$*" '/^# [a-z]+$$$$/ { current = $$$$2; next } current == section' $$< > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# synthesis
$(1)_SDC_FILES = $$(wildcard $$(dir $$($(1)_SDC))$(1)*.sdc)

$$($(1)_SYNTH)/$(1).v: $(BUILD)/$(1)/files.f $$($(1)_SDC_FILES) tools/synth.tcl tools/tools.mk
	$$(call synthesize,$(1),$$($(1)_SYNTH),$$($(1)_SDC),$(BUILD)/$(1)/files.f,$$($(1)_BLACKBOXES))
	grep -E '^(cells|registers|area|worst slack)' $$($(1)_SYNTH)/results.txt

# Copied only when it differs, so an unchanged netlist keeps the later stages.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_SYNTH)/$(1).v
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

# The level's SDC sources its neighbours, so the flow's copy sources it in place.
$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC_FILES)
	mkdir -p $$(@D)
	echo "source $$(abspath $$($(1)_SDC))" > $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc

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
$$($(1)_RESULTS)/4_1_cts.odb: $$($(1)_RESULTS)/3_place.odb

$$(foreach stage,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts,\
  $$(eval $$($(1)_RESULTS)/$$(stage).odb: $$($(1)_HOOKS_$$(stage)) \
    $$(foreach section,$$(STAGE_SECTIONS_$$(stage)),$(BUILD)/$(1)/stamps/$$(section).mk)))

$$($(1)_RESULTS)/%.odb:
	$$(call orfs,$(1)) do-$$*

# checks on the placed level, and the views the later steps read
$(BUILD)/$(1)/placed/$(1).def: $$($(1)_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/check_placed.tcl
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

# pictures
$(BUILD)/$(1)/placed/$(1)_placed.png: $(BUILD)/$(1)/placed/$(1).def $(FLOW_SCRIPTS)/layout_picture.tcl
	PICTURE_LEFS="$(ASAP7_LEFS)" PICTURE_DEF=$$(abspath $$<) PICTURE_OUT=$$(abspath $$(basename $$@)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) $(FLOW_SCRIPTS)/layout_picture.tcl > $$(@D)/picture.log 2>&1
	ls $$(abspath $$(basename $$@))*.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# $(call report_mode,LEVEL,STAGE,MODE) times a saved stage in one mode
report_mode = mkdir -p $(BUILD)/$(1)/timing && \
  REPORT_ODB=$(abspath $(call results,$(1)))/$(2).odb \
  REPORT_SDC=$(abspath constraints/$(1)_$(3).sdc) REPORT_MODE=$(3) \
  REPORT_OUT=$(abspath $(BUILD)/$(1)/timing/$(2)_$(3)) \
  $(call orfs,$(1)) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/report_mode.tcl \
  RUN_LOG_NAME_STEM=report_$(2)_$(3) | grep '^timing'

# slice steps; CI runs slice-ci
.PHONY: slice-synth slice-floorplan slice-place slice-equivalence slice-floorplan-check slice-floorplan-check-case \
  slice-place-check-case slice-picture slice-cts slice-timing slice-ci
slice-synth: $(tdu_slice_SYNTH)/tdu_slice.v
slice-floorplan: $(tdu_slice_RESULTS)/2_floorplan.odb
slice-place: $(BUILD)/tdu_slice/placed/tdu_slice.def
slice-equivalence: $(BUILD)/tdu_slice/placed/tdu_slice.def
	$(call equivalence,tdu_slice,$(BUILD)/tdu_slice/files.f,$(BUILD)/tdu_slice/placed/tdu_slice.v,$(tdu_slice_SYNTH)/stages,$(BUILD)/tdu_slice/equivalence,$(tdu_slice_CLOCKS),$(tdu_slice_SCAN_OUTPUTS))
slice-floorplan-check: $(BUILD)/tdu_slice/placed/tdu_slice.def $(BUILD)/tdu_slice/placed/tdu_slice_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --config flow/tdu_slice/config.mk --limits signoff/tdu_slice.limits.toml \
	  --floorplan-def $(BUILD)/tdu_slice/placed/tdu_slice_floorplan.def --placed-def $(BUILD)/tdu_slice/placed/tdu_slice.def \
	  $(foreach lef,$(ASAP7_LEFS),--lef $(lef))
# The check must refuse the bad slice kept among the test cases.
slice-floorplan-check-case:
	! $(PYTHON) scripts/check_floorplan.py --config flow/tdu_slice/config.mk --limits signoff/tdu_slice.limits.toml \
	  --floorplan-def tests/cases/check_floorplan/bad_slice.def --placed-def tests/cases/check_floorplan/bad_slice.def \
	  $(foreach lef,$(ASAP7_LEFS),--lef $(lef))
# The placed-level check must refuse constraints that miss ports and endpoints.
slice-place-check-case: $(tdu_slice_RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)/tdu_slice/place_check_case
	! PLACED_ODB=$(abspath $<) PLACED_DIR=$(abspath $(BUILD)/tdu_slice/place_check_case) LEVEL=tdu_slice \
	  $(call orfs,tdu_slice) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/check_placed.tcl \
	  SDC_FILE=$(abspath tests/cases/check_placed/bad_constraints.sdc) RUN_LOG_NAME_STEM=place_check_case \
	  > $(BUILD)/tdu_slice/place_check_case/check.log 2>&1
	grep -E '^check (unmatched|unconstrained)' $(BUILD)/tdu_slice/place_check_case/check.log
slice-picture: $(BUILD)/tdu_slice/placed/tdu_slice_placed.png
slice-cts: $(tdu_slice_RESULTS)/4_1_cts.odb
slice-timing: $(tdu_slice_RESULTS)/3_3_place_gp.odb
	$(foreach mode,func bist shift,$(call report_mode,tdu_slice,3_3_place_gp,$(mode)) && ) true
slice-ci: slice-synth slice-floorplan slice-place slice-equivalence slice-floorplan-check
