# Hand-off views of both levels, gathered under build/views/<level>/

VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift bist

# The BIST and scan map joins the views as $(VIEWS)/handoff_map.*, by a rule
# that comes with the script that writes it.
VIEW_MAP_FILES ?=

# $(call view_files,LEVEL) lists a level's views
view_files = $(addprefix $(VIEWS)/$(1)/,$(1).gds $(1).lef $(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),sdc/$(1)_$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),sdc/$(1)_$(mode)_$(corner)_effective.sdc)) sdc/$(1).sdc)
VIEW_FILES := $(foreach level,$(LEVELS),$(call view_files,$(level))) $(VIEW_MAP_FILES)

.PHONY: views
views: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/views_manifest.py
	$(PYTHON) scripts/views_manifest.py $(VIEWS) $(VIEW_FILES) > $@.new
	mv $@.new $@

# Top abstract, as the slice's: each corner in a session of its own, with the
# slice's view of that corner
TOP_VIEWS := $(BUILD)/tdu_top/abstract
top_abstract = $(call abstract,tdu_top,6_final,constraints/tdu_top_views.sdc,$(TOP_VIEWS),$(1))
$(TOP_VIEWS)/tdu_top_slow.lib: $(tdu_top_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/abstract.tcl constraints/tdu_top_views.sdc \
  $(SLICE_VIEW_FILES)
	mkdir -p $(@D)
	$(call top_abstract,slow)
$(TOP_VIEWS)/tdu_top_fast.lib: $(TOP_VIEWS)/tdu_top_slow.lib
	$(call top_abstract,fast)
$(TOP_VIEWS)/tdu_top_typical.lib: $(TOP_VIEWS)/tdu_top_slow.lib
	$(call top_abstract,typical)
$(TOP_VIEWS)/tdu_top.lef: $(TOP_VIEWS)/tdu_top_slow.lib

# The top's GDS already holds the slices, merged in by the flow.
$(VIEWS)/tdu_top/tdu_top.gds: $(BUILD)/tdu_top/final/tdu_top.gds $(BUILD)/tdu_slice/final/tdu_slice.gds scripts/check_top_gds.py
	mkdir -p $(@D)
	$(PYTHON) scripts/check_top_gds.py $< $(BUILD)/tdu_slice/final/tdu_slice.gds --copies 4
	cp $< $@

$(VIEWS)/tdu_slice/tdu_slice.gds: $(BUILD)/tdu_slice/final/tdu_slice.gds
	mkdir -p $(@D)
	cp $< $@

# $(call extract,LEVEL,CORNER,SPEF) extracts a routed level's parasitics for
# one corner in a session of its own. OpenROAD extracts here, from the final
# DEF: the router's own extraction gave the slice 7% more capacitance than
# sign-off's. Each session runs on one thread, so up to $(THREADS) may run
# side by side.
EXTRACT_RULES := $(ASAP7_DIR)/rcx_patterns.rules
extract = mkdir -p $(BUILD)/$(1)/parasitics $(dir $(3)) && \
  EXTRACT_LEFS="$($(1)_LEFS)" EXTRACT_DEF=$(abspath $(BUILD)/$(1)/final/$(1).def) EXTRACT_RULES=$(EXTRACT_RULES) \
  EXTRACT_CORNER=$(2) EXTRACT_SPEF=$(abspath $(3)) \
  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_SCRIPTS)/extract_corner.tcl > $(BUILD)/$(1)/parasitics/extract_$(2).log 2>&1 || \
  { tail -20 $(BUILD)/$(1)/parasitics/extract_$(2).log; exit 1; }

define level_views
$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).lef: $(2)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final/$(1).def $(FLOW_SCRIPTS)/extract_corner.tcl
	$$(call extract,$(1),$$*,$$@)

# The mode files source the level's shared file beside them, and that file
# sources sign-off's helpers (/opt/signoff/sdc.tcl).
$(VIEWS)/$(1)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# Each mode also as the routed level reads it at each corner, on the hand-off
# parasitics, in a session with that corner alone, since the reference
# registers of the port budgets differ between corners
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),
$(VIEWS)/$(1)/sdc/$(1)_$(mode)_$(corner)_effective.sdc: $$($(1)_RESULTS)/6_final.odb $(VIEWS)/$(1)/$(1)_$(corner).spef \
    constraints/$(1)_$(mode).sdc constraints/$(1).sdc $(FLOW_SCRIPTS)/effective_sdc.tcl
	mkdir -p $$(@D) $(BUILD)/$(1)/effective
	EFFECTIVE_ODB=$$(abspath $$<) EFFECTIVE_SPEF=$$(abspath $(VIEWS)/$(1)/$(1)_$(corner).spef) EFFECTIVE_MODE_SDC=$$(abspath constraints/$(1)_$(mode).sdc) \
	  EFFECTIVE_SDC=$$(abspath $$@) $$(call orfs,$(1)) -s run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/effective_sdc.tcl \
	  CORNERS=$(corner) RUN_LOG_NAME_STEM=effective_$(mode)_$(corner) > $(BUILD)/$(1)/effective/$(mode)_$(corner).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/effective/$(mode)_$(corner).log; exit 1; }
))
endef

$(eval $(call level_views,tdu_slice,$(SLICE_VIEWS)))
$(eval $(call level_views,tdu_top,$(TOP_VIEWS)))
