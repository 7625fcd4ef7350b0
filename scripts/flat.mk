# Flat timing across both levels: the top's routed netlist with the four
# slice copies inside it, each with its own extracted parasitics, in every
# mode at the slow and fast corners.

STA ?= sta
FLAT_OUT ?= $(BUILD)/flat
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_MODES := func shift bist
FLAT_CORNERS := SS FF
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# Each session runs on one thread, and up to $(THREADS) of them run side by
# side. Most of a session (reading, the SDC's arrival search, the path
# searches) runs on one thread anyway.
FLAT_SESSION_THREADS ?= 1

# Share of each region's drivers that may lack parasitics. Both extractions
# annotate every loaded net, so the limit only has to absorb a stray net.
FLAT_UNANNOTATED_PCT ?= 0.1

# Inputs, from the whole sign-off runs of both levels. A partial run's
# folder serves as well (FLAT_TOP_RUN=$(BUILD)/signoff-top-partial, say).
FLAT_TOP_RUN ?= $(BUILD)/signoff/tdu_top
FLAT_SLICE_RUN ?= $(BUILD)/signoff/tdu_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_RUN)/parasitics
FLAT_TOP_DEF ?= $(FLAT_TOP_RUN)/layout/final.def
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_PARASITICS ?= $(FLAT_SLICE_RUN)/parasitics
$(foreach slice,$(FLAT_SLICES),$(eval FLAT_PARASITICS_$(slice) ?= $(FLAT_SLICE_PARASITICS)))
FLAT_ESTIMATE ?=

# A placed top without its clock tree is timed with ideal clocks.
FLAT_CLOCK_TREE_BUILT ?= 1

# The layouts those runs were made from. A sign-off run older than its
# layout holds a netlist and parasitics that the GDS no longer has.
FLAT_TOP_LAYOUT ?= $(BUILD)/tdu_top/final/tdu_top.def
FLAT_SLICE_LAYOUT ?= $(BUILD)/tdu_slice/final/tdu_slice.def

# Liberty at each corner. The clock gates' views are mended in a copy: their
# GCLK arcs carry a condition on ENA and SE that OpenSTA reads as never
# true once either pin is held at 1, which would leave every gated register
# unclocked in shift.
FLAT_VTS := RVT LVT SLVT
FLAT_MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)
flat_seq_lib = $(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
flat_liberty = $(foreach vt,$(FLAT_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(call flat_seq_lib,$(vt),$(1)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(FLAT_MACRO_LIBS)

$(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_%_nldm_220123.lib
	mkdir -p $(@D)
	sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.tmp
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@.tmp
	mv $@.tmp $@

# $(call flat_session,MODE,CORNER,REPORT,TOP_NETLIST,TOP_SPEF,SLICE_SPEF_PAIRS[,LIBERTY])
# A session ends with 0 on a pass, 1 on a timing failure and 2 when it could
# not judge. Only the last stops make here, so that all six reports are
# written; the verdicts are judged together afterwards.
flat_session = mkdir -p $(dir $(3)) && rm -f $(3) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3) \
  FLAT_LIBERTY="$(if $(7),$(7),$(call flat_liberty,$(2)))" \
  FLAT_TOP_NETLIST=$(4) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(5) FLAT_SLICE_SPEF="$(6)" \
  FLAT_SDC=constraints/tdu_top_$(1).sdc \
  FLAT_UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) FLAT_ESTIMATE="$(FLAT_ESTIMATE)" \
  FLAT_PLACEMENT="$$(test -f $(FLAT_TOP_DEF) && awk "$$FLAT_PLACEMENT_AWK" $(FLAT_TOP_DEF))" \
  FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
  $(STA) -no_splash -no_init -threads $(FLAT_SESSION_THREADS) -exit $(FLAT_SCRIPT) \
    > $(basename $(3)).log 2>&1; \
  status=$$?; tail -1 $(basename $(3)).log; \
  test $$status -le 1 && grep -q '^FLAT TIMING \(PASS\|FAIL\)' $(3)

# Where each slice copy stands in the top's DEF, as a Tcl dictionary
export FLAT_PLACEMENT_AWK := \
  $$1 == "UNITS" && $$2 == "DISTANCE" { unit = $$4 } \
  $$1 == "-" && $$2 ~ /^u_slice[0-3]$$/ && $$3 == "tdu_slice" { \
    for (i = 4; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { \
      turn = $$(i + 5); \
      if (turn == "N") turn = "R0"; else if (turn == "FN") turn = "MY"; \
      else if (turn == "S") turn = "R180"; else if (turn == "FS") turn = "MX"; \
      printf "%s {%s at %.3f %.3f um} ", $$2, turn, $$(i + 2) / unit, $$(i + 3) / unit } }

flat_slice_spef = $(foreach slice,$(FLAT_SLICES),$(slice)=$(FLAT_PARASITICS_$(slice))/$(1).spef)

# One report per mode and corner. The netlists and parasitics come from
# other runs and are not rebuilt from here, so every report is written
# afresh and a missing input stops its session.
define flat_report_rule
$(FLAT_OUT)/$(1)_$(2).txt: $(FLAT_SCRIPT) $(call flat_liberty,$(2))
	$$(call flat_session,$(1),$(2),$$@,$(FLAT_TOP_NETLIST),$(FLAT_TOP_PARASITICS)/$(2).spef,$(call flat_slice_spef,$(2)))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_report_rule,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))
$(FLAT_REPORTS): flat-inputs

flat-inputs:
	@for pair in $(FLAT_TOP_NETLIST):$(FLAT_TOP_LAYOUT) $(FLAT_SLICE_NETLIST):$(FLAT_SLICE_LAYOUT); do \
	  netlist=$${pair%%:*}; layout=$${pair#*:}; \
	  test -f $$netlist || { echo "FLAT TIMING ERROR: missing input $$netlist"; exit 1; }; \
	  if test -f $$layout && test $$layout -nt $$netlist; then \
	    echo "FLAT TIMING ERROR: $$netlist is older than $$layout; run its sign-off again"; exit 1; \
	  fi; \
	done

.PHONY: flat-timing flat-timing-estimate flat-timing-case flat-inputs $(FLAT_REPORTS)

flat-timing: flat-inputs
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(THREADS) $(FLAT_REPORTS)
	@for report in $(FLAT_REPORTS); do tail -1 $$report; done
	@test $$(for report in $(FLAT_REPORTS); do tail -1 $$report; done | grep -c '^FLAT TIMING PASS') -eq $(words $(FLAT_REPORTS))

# Before the top is routed: the placed top's netlist with wires estimated
# from its placement, and the slices' extracted parasitics. The reports are
# estimates and go to a folder of their own.
FLAT_ESTIMATE_DEF ?= $(BUILD)/tdu_top/placed/tdu_top.def
FLAT_ESTIMATE_OUT := $(FLAT_OUT)/estimate
.PHONY: $(FLAT_ESTIMATE_OUT)/tdu_top.spef

$(FLAT_ESTIMATE_OUT)/tdu_top.spef: $(call flat_liberty,SS)
	mkdir -p $(@D)
	for file in $(FLAT_ESTIMATE_DEF) $(tdu_top_LEFS); do test -f $$file || { echo "FLAT TIMING ERROR: missing input $$file"; exit 1; }; done
	printf '%s\n' \
	  'foreach lib {$(call flat_liberty,SS)} { read_liberty $$lib }' \
	  'foreach lef {$(tdu_top_LEFS)} { read_lef $$lef }' \
	  'read_def $(FLAT_ESTIMATE_DEF)' \
	  'source $(ASAP7_DIR)/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $(@D)/tdu_top.spef.tmp' \
	  'write_verilog $(@D)/tdu_top.v' > $(@D)/estimate.tcl
	$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(@D)/estimate.tcl > $(@D)/estimate.log 2>&1 || \
	  { tail -5 $(@D)/estimate.log; exit 1; }
	test -s $(@D)/tdu_top.v
	if grep -q ' clkbuf_' $(@D)/tdu_top.v; then echo 1; else echo 0; fi > $(@D)/clock_tree_built
	for corner in $(FLAT_CORNERS); do cp $(@D)/tdu_top.spef.tmp $(@D)/$$corner.spef; done
	mv $(@D)/tdu_top.spef.tmp $@

flat-timing-estimate: $(FLAT_ESTIMATE_OUT)/tdu_top.spef
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_OUT=$(FLAT_ESTIMATE_OUT) FLAT_TOP_NETLIST=$(FLAT_ESTIMATE_OUT)/tdu_top.v \
	  FLAT_TOP_PARASITICS=$(FLAT_ESTIMATE_OUT) FLAT_TOP_DEF=$(FLAT_ESTIMATE_DEF) FLAT_TOP_LAYOUT=$(FLAT_ESTIMATE_DEF) \
	  FLAT_CLOCK_TREE_BUILT=$$(cat $(FLAT_ESTIMATE_OUT)/clock_tree_built) \
	  FLAT_ESTIMATE="top wires estimated from the placement of $(FLAT_ESTIMATE_DEF)"

# Bad inputs that must fail, each for its own reason:
# - u_slice1 gets a copy of the slice parasitics in which the wire of its
#   cmp_rsp_valid output, the start of the tightest path between slices, has
#   a thousand times its resistance. Setup must fail on a path launched in
#   u_slice1.
# - u_slice2 gets a copy without one in twenty of its inner nets. The
#   annotation check must refuse u_slice2 and no other region.
# - shift with the kit's clock gate views, whose gated registers then take
#   no clock edge, must fail on unconstrained endpoints.
# - a missing parasitics file must stop the session before any timing.
# - a slice layout newer than the slice's sign-off run must stop make
#   before any session.
# - u_slice1 gets a copy of the slice parasitics in which the wire of its
#   clk input has ten thousand times its resistance, so its registers are
#   clocked late. The boundary clock gap must fail the session.
FLAT_CASE_OUT := $(FLAT_OUT)/case
FLAT_CASE_CORNER := SS
FLAT_CASE_SPEF := $(FLAT_SLICE_PARASITICS)/$(FLAT_CASE_CORNER).spef
FLAT_CASE_TOP_SPEF := $(FLAT_TOP_PARASITICS)/$(FLAT_CASE_CORNER).spef
FLAT_CASE_REPORT := $(FLAT_CASE_OUT)/parasitics/func_$(FLAT_CASE_CORNER).txt
FLAT_CASE_PAIRS := u_slice0=$(FLAT_CASE_SPEF) u_slice1=$(FLAT_CASE_OUT)/parasitics/resistance/$(FLAT_CASE_CORNER).spef \
  u_slice2=$(FLAT_CASE_OUT)/parasitics/dropped/$(FLAT_CASE_CORNER).spef u_slice3=$(FLAT_CASE_SPEF)
FLAT_MISSING_PAIRS := $(foreach slice,$(FLAT_SLICES),$(slice)=$(FLAT_CASE_OUT)/missing/none.spef)
FLAT_STOCK_LIBERTY := $(subst $(FLAT_OUT)/liberty/,$(ASAP7_LIB_DIR)/,$(call flat_liberty,$(FLAT_CASE_CORNER)))

# Scales the resistance of one net of a SPEF, found by its name
export FLAT_SCALE_AWK := \
  $$1 ~ /^\*[0-9]+$$/ && $$2 == name { net = $$1 } \
  $$1 == "*D_NET" { inside = ($$2 == net || $$2 == name) } \
  $$1 == "*RES" { res = inside; print; next } \
  $$1 == "*END" { res = 0 } \
  res && NF >= 4 { $$4 = $$4 * factor; scaled++ } \
  { print } \
  END { if (!scaled) exit 1 }

.PHONY: flat-case-parasitics flat-case-clock-gate flat-case-missing flat-case-stale flat-case-gap
flat-timing-case: flat-case-parasitics flat-case-clock-gate flat-case-missing flat-case-stale flat-case-gap

flat-case-parasitics: $(call flat_liberty,$(FLAT_CASE_CORNER))
	rm -rf $(FLAT_CASE_OUT)/parasitics && mkdir -p $(FLAT_CASE_OUT)/parasitics/resistance $(FLAT_CASE_OUT)/parasitics/dropped
	awk -v name=cmp_rsp_valid -v factor=1000 "$$FLAT_SCALE_AWK" $(FLAT_CASE_SPEF) \
	  > $(FLAT_CASE_OUT)/parasitics/resistance/$(FLAT_CASE_CORNER).spef
	awk '$$1 == "*D_NET" { block = ""; inside = 1 } \
	  !inside { print; next } \
	  { block = block $$0 "\n" } \
	  $$1 == "*P" { port = 1 } \
	  $$1 == "*END" { inside = 0; if (port || ++nets % 20) printf "%s", block; else dropped++; port = 0 } \
	  END { if (!dropped) exit 1 }' $(FLAT_CASE_SPEF) > $(FLAT_CASE_OUT)/parasitics/dropped/$(FLAT_CASE_CORNER).spef
	$(call flat_session,func,$(FLAT_CASE_CORNER),$(FLAT_CASE_REPORT),$(FLAT_TOP_NETLIST),$(FLAT_CASE_TOP_SPEF),$(FLAT_CASE_PAIRS))
	tail -1 $(FLAT_CASE_REPORT) | grep -q '^FLAT TIMING FAIL func $(FLAT_CASE_CORNER): setup -'
	tail -1 $(FLAT_CASE_REPORT) | grep -q 'unannotated nets in u_slice2 '
	! tail -1 $(FLAT_CASE_REPORT) | grep -q 'unannotated nets in \(top\|u_slice[013]\)'
	grep -A2 '^Worst setup paths across' $(FLAT_CASE_REPORT) | tail -1 | \
	  awk '{ print $$2 }' | grep '^u_slice1/'

flat-case-clock-gate:
	$(call flat_session,shift,$(FLAT_CASE_CORNER),$(FLAT_CASE_OUT)/clock_gate/shift_$(FLAT_CASE_CORNER).txt,$(FLAT_TOP_NETLIST),$(FLAT_CASE_TOP_SPEF),$(call flat_slice_spef,$(FLAT_CASE_CORNER)),$(FLAT_STOCK_LIBERTY))
	tail -1 $(FLAT_CASE_OUT)/clock_gate/shift_$(FLAT_CASE_CORNER).txt | grep '^FLAT TIMING FAIL shift .*[0-9] unconstrained endpoints'

flat-case-missing:
	! ( $(call flat_session,func,$(FLAT_CASE_CORNER),$(FLAT_CASE_OUT)/missing/func_$(FLAT_CASE_CORNER).txt,$(FLAT_TOP_NETLIST),$(FLAT_CASE_TOP_SPEF),$(FLAT_MISSING_PAIRS)) )
	grep '^FLAT TIMING ERROR: missing input .*none.spef' $(FLAT_CASE_OUT)/missing/func_$(FLAT_CASE_CORNER).log

flat-case-stale:
	mkdir -p $(FLAT_CASE_OUT)/stale && touch $(FLAT_CASE_OUT)/stale/tdu_slice.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-inputs \
	  FLAT_SLICE_LAYOUT=$(FLAT_CASE_OUT)/stale/tdu_slice.def > $(FLAT_CASE_OUT)/stale/inputs.log 2>&1
	grep 'FLAT TIMING ERROR: .* is older than $(FLAT_CASE_OUT)/stale/tdu_slice.def' $(FLAT_CASE_OUT)/stale/inputs.log

flat-case-gap: $(call flat_liberty,$(FLAT_CASE_CORNER))
	rm -rf $(FLAT_CASE_OUT)/gap && mkdir -p $(FLAT_CASE_OUT)/gap/slow_clock
	awk -v name=clk -v factor=10000 "$$FLAT_SCALE_AWK" $(FLAT_CASE_SPEF) > $(FLAT_CASE_OUT)/gap/slow_clock/$(FLAT_CASE_CORNER).spef
	$(call flat_session,func,$(FLAT_CASE_CORNER),$(FLAT_CASE_OUT)/gap/func_$(FLAT_CASE_CORNER).txt,$(FLAT_TOP_NETLIST),$(FLAT_CASE_TOP_SPEF),$(subst u_slice1=$(FLAT_CASE_SPEF),u_slice1=$(FLAT_CASE_OUT)/gap/slow_clock/$(FLAT_CASE_CORNER).spef,$(call flat_slice_spef,$(FLAT_CASE_CORNER))))
	tail -1 $(FLAT_CASE_OUT)/gap/func_$(FLAT_CASE_CORNER).txt | grep '^FLAT TIMING FAIL func $(FLAT_CASE_CORNER): .*boundary clock gap over [0-9]* ps in [1-9]'
