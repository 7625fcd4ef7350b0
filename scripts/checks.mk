# Own checks beside sign-off: scan shift through every chain, and no unknown
# control output after reset. Each has a bad input that it must refuse.

CHECKS_OUT ?= $(BUILD)/checks
SCAN_CHAIN_LIMIT_FLOPS := 350
ASAP7_CELL_MODELS := $(ASAP7_DIR)/verilog/stdcell
MACRO_MODELS := models/tdu_macro_fault_pkg.sv models/fakeram7_64x256.sv models/fakeregfile_64x64.sv \
  models/fakeram7_128x64.sv

.PHONY: checks checks-cases check-scan-slice check-scan-slice-routed check-scan-top check-scan-top-routed \
  check-scan-slice-case check-reset-x check-reset-x-netlist check-reset-x-case

checks: check-scan-slice check-reset-x
checks-cases: check-scan-slice-case check-reset-x-case

# The kit models RVT cells only. The LVT and SLVT cells behave alike, so
# they get renamed copies, made outside the repository.
RVT_CELL_MODELS := $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
VT_CELL_MODELS := $(foreach model,$(notdir $(RVT_CELL_MODELS:.v=)),\
  $(foreach vt,L SL,$(CHECKS_OUT)/cells/$(model)_$(vt).v))
CELL_MODELS := $(RVT_CELL_MODELS) $(VT_CELL_MODELS)

$(VT_CELL_MODELS) &: $(RVT_CELL_MODELS)
	mkdir -p $(CHECKS_OUT)/cells
	for model in $(RVT_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECKS_OUT)/cells/$${name}_$$vt.v; \
	  done; \
	done

# scan shift
SCAN_SHIFT_HOLD := scan_en=1,scan_mode=1,mbist_mode=0,rst_n=1,ring_rst_n=1

# $(call scan_shift,TOP,OUT_DIR,NETLISTS) traces the chains of the netlists,
# then shifts a random pattern through every chain in the simulator and
# compares it, delayed by the chain's length and inverted where the chain
# inverts.
scan_shift = rm -rf $(2) && mkdir -p $(2) && \
  test -n "$(RVT_CELL_MODELS)" && \
  $(PYTHON) scripts/scan_shift.py $(3) --top $(1) --max-flops $(SCAN_CHAIN_LIMIT_FLOPS) \
    --clocks clk,ring_clk --hold $(SCAN_SHIFT_HOLD) \
    --bench $(2)/scan_chains.sv --map $(2)/scan_map.tsv && \
  printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) \
    $(2)/scan_chains.sv tb/scan_shift_tb.sv > $(2)/files.f && \
  { $(call simulate,scan_shift_tb,$(2)/files.f,1,$(2)/shift.log); } && \
  grep -E '^(shifting|SCAN SHIFT)' $(2)/shift.log && \
  grep -q '^SCAN SHIFT PASS' $(2)/shift.log

# The stitched netlists are written with the placed and final DEFs. The top
# reads the routed slice.
SLICE_PLACED_NETLIST := $(BUILD)/tdu_slice/placed/tdu_slice.v
SLICE_FINAL_NETLIST := $(BUILD)/tdu_slice/final/tdu_slice.v
TOP_PLACED_NETLIST := $(BUILD)/tdu_top/placed/tdu_top.v
TOP_FINAL_NETLIST := $(BUILD)/tdu_top/final/tdu_top.v

check-scan-slice: $(BUILD)/tdu_slice/placed/tdu_slice.def $(CELL_MODELS)
	$(call scan_shift,tdu_slice,$(CHECKS_OUT)/scan_slice,$(SLICE_PLACED_NETLIST))

check-scan-slice-routed: $(SLICE_FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,tdu_slice,$(CHECKS_OUT)/scan_slice_routed,$(SLICE_FINAL_NETLIST))

check-scan-top: $(BUILD)/tdu_top/placed/tdu_top.def $(SLICE_FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,tdu_top,$(CHECKS_OUT)/scan_top,$(TOP_PLACED_NETLIST) $(SLICE_FINAL_NETLIST))

check-scan-top-routed: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,tdu_top,$(CHECKS_OUT)/scan_top_routed,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))

# The placed slice with one flop's scan enable tied low takes functional data
# into that flop in shift, and with one clock gate's test enable tied low
# leaves the flops behind the gate unclocked. The trace still finds every
# chain whole, so only the shift can catch either.
SCAN_CASES := $(CHECKS_OUT)/scan_cases
scan_case = rm -rf $(SCAN_CASES)/$(1) && mkdir -p $(SCAN_CASES)/$(1) && \
  $(PYTHON) tests/cases/scan_shift/tie_scan_enable_low.py $(SLICE_PLACED_NETLIST) $(SCAN_CASES)/$(1)/tdu_slice.v $(2) && \
  ! ( $(call scan_shift,tdu_slice,$(SCAN_CASES)/$(1)/run,$(SCAN_CASES)/$(1)/tdu_slice.v) ) && \
  grep -E '^chain .*first at bit' $(SCAN_CASES)/$(1)/run/shift.log

check-scan-slice-case: $(BUILD)/tdu_slice/placed/tdu_slice.def $(CELL_MODELS)
	$(call scan_case,flop,SDFH)
	$(call scan_case,clock_gate,ICG)

# reset
# The RTL run takes the kit's model of the clock gate that the RTL instantiates.
RESET_X_MODELS := $(MACRO_MODELS) $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
reset_x_rtl_files = $(PYTHON) $(FLOW_SCRIPTS)/level_files.py designs/tdu_top.json > $(1) && \
  printf '%s\n' $(RESET_X_MODELS) tb/reset_x_tb.sv >> $(1)
reset_x_result = grep -E '^(functional ports|RESET X)' $(1) && grep -q '^RESET X PASS' $(1)

check-reset-x:
	mkdir -p $(CHECKS_OUT)/reset_x
	$(call reset_x_rtl_files,$(CHECKS_OUT)/reset_x/rtl.f)
	$(call simulate,reset_x_tb,$(CHECKS_OUT)/reset_x/rtl.f,1,$(CHECKS_OUT)/reset_x/rtl.log)
	$(call reset_x_result,$(CHECKS_OUT)/reset_x/rtl.log)

# the synthesized top with the synthesized slices under it
check-reset-x-netlist: $(BUILD)/tdu_top/synth/tdu_top.v $(BUILD)/tdu_slice/synth/tdu_slice.v $(CELL_MODELS)
	mkdir -p $(CHECKS_OUT)/reset_x
	test -n "$(RVT_CELL_MODELS)"
	printf '%s\n' rtl/tdu_pkg.sv $(MACRO_MODELS) $(CELL_MODELS) $(BUILD)/tdu_top/synth/tdu_top.v \
	  $(BUILD)/tdu_slice/synth/tdu_slice.v tb/reset_x_tb.sv > $(CHECKS_OUT)/reset_x/netlist.f
	$(call simulate,reset_x_tb,$(CHECKS_OUT)/reset_x/netlist.f,1,$(CHECKS_OUT)/reset_x/netlist.log)
	$(call reset_x_result,$(CHECKS_OUT)/reset_x/netlist.log)

# A port buffer whose ready has lost its reset must be caught.
RESET_X_CASE := $(CHECKS_OUT)/reset_x_case
check-reset-x-case:
	rm -rf $(RESET_X_CASE) && mkdir -p $(RESET_X_CASE)/rtl
	cp rtl/tdu_port_skid.sv $(RESET_X_CASE)/rtl/
	patch -s -p1 -d $(RESET_X_CASE) < tests/cases/reset_x/port_skid_ready_reset.patch
	$(call reset_x_rtl_files,$(RESET_X_CASE)/rtl.f)
	sed -i -e 's|^rtl/tdu_port_skid.sv$$|$(RESET_X_CASE)/rtl/tdu_port_skid.sv|' $(RESET_X_CASE)/rtl.f
	grep -qx '$(RESET_X_CASE)/rtl/tdu_port_skid.sv' $(RESET_X_CASE)/rtl.f
	! ( $(call simulate,reset_x_tb,$(RESET_X_CASE)/rtl.f,1,$(RESET_X_CASE)/rtl.log) )
	grep -E '^(clk cycle|RESET X FAIL)' $(RESET_X_CASE)/rtl.log

# top DRC markers on the slices' macro pins
# The top's DRC draws the slices' SRAMs as empty cells, so a via on one of
# their M4 supply bars stands alone there and breaks M4.W.3, which the
# slice's own DRC, with the bars drawn, does not. Every such marker must lie
# on a pin of a macro inside a slice instance.
NESTED_PIN_RULES := M4.W.3
NESTED_PIN_LEFS := $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
NESTED_PIN_CASE := tests/cases/check_nested_pins
.PHONY: check-nested-pins check-nested-pins-case

check-nested-pins:
	$(PYTHON) scripts/check_nested_pins.py --markers $(BUILD)/signoff/tdu_top/drc/violations.txt \
	  --rules $(NESTED_PIN_RULES) --layer M4 --top-def $(BUILD)/signoff/tdu_top/layout/final.def \
	  --block tdu_slice --block-def $(BUILD)/tdu_slice/final/tdu_slice.def $(NESTED_PIN_LEFS)

# A marker where an unmirrored east slice would have its pin must be refused.
check-nested-pins-case:
	$(PYTHON) scripts/check_nested_pins.py --markers $(NESTED_PIN_CASE)/markers_good.txt --rules M4.W.3 \
	  --layer M4 --top-def $(NESTED_PIN_CASE)/top.def --block blk --block-def $(NESTED_PIN_CASE)/block.def \
	  $(NESTED_PIN_CASE)/macro.lef
	! $(PYTHON) scripts/check_nested_pins.py --markers $(NESTED_PIN_CASE)/markers_bad.txt --rules M4.W.3 \
	  --layer M4 --top-def $(NESTED_PIN_CASE)/top.def --block blk --block-def $(NESTED_PIN_CASE)/block.def \
	  $(NESTED_PIN_CASE)/macro.lef

# hand-off map
# The scan and BIST map is traced from the routed netlists. The BIST run length
# comes from the testbench's bist test on the RTL, with the plusargs of the
# sign-off bench.
VIEWS ?= $(BUILD)/views
MAP_OUT := $(VIEWS)/map
MAP_BENCH := $(CHECKS_OUT)/map_bench
MAP_BENCH_ARGS := +test=bist +seed=6
MAP_NETLISTS := $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(BUILD)/tdu_top/final/tdu_top.def \
  $(BUILD)/tdu_slice/final/tdu_slice.def
handoff_map = $(PYTHON) scripts/handoff_map.py --top-netlist $(1) --slice-netlist $(SLICE_FINAL_NETLIST) \
  --top-def $(BUILD)/tdu_top/final/tdu_top.def --slice-def $(BUILD)/tdu_slice/final/tdu_slice.def \
  --hold $(SCAN_SHIFT_HOLD) --bench-log $(MAP_BENCH)/bist.log --out $(2)
.PHONY: handoff-map handoff-map-case

$(MAP_BENCH)/bist.log: designs/tdu_top.json $(wildcard rtl/*.sv tb/*.sv) $(RESET_X_MODELS)
	rm -rf $(MAP_BENCH) && mkdir -p $(MAP_BENCH)
	$(PYTHON) $(FLOW_SCRIPTS)/level_files.py designs/tdu_top.json > $(MAP_BENCH)/files.f
	printf '%s\n' $(RESET_X_MODELS) tb/tdu_ref_model.sv tb/tdu_tb_pkg.sv tb/tdu_tb.sv $(MAP_BENCH_ARGS) \
	  >> $(MAP_BENCH)/files.f
	$(call simulate,tdu_tb,$(MAP_BENCH)/files.f,6,$(MAP_BENCH)/bist_run.log)
	mv $(MAP_BENCH)/bist_run.log $@

VIEW_MAP_FILES := $(addprefix $(MAP_OUT)/,scan_chains.csv scan_flops.csv bist_map.csv handoff_map.rst)
handoff-map: $(VIEW_MAP_FILES)
$(VIEW_MAP_FILES) &: $(MAP_NETLISTS) $(MAP_BENCH)/bist.log scripts/handoff_map.py scripts/scan_shift.py
	rm -rf $(MAP_OUT)
	$(call handoff_map,$(TOP_FINAL_NETLIST),$(MAP_OUT))

# The top with one status flop's input tied low loses that macro's fail bit,
# and the map must refuse it.
MAP_CASE := $(CHECKS_OUT)/handoff_map_case
handoff-map-case: $(MAP_NETLISTS) $(MAP_BENCH)/bist.log
	rm -rf $(MAP_CASE) && mkdir -p $(MAP_CASE)
	$(PYTHON) tests/cases/handoff_map/cut_status_bit.py $(TOP_FINAL_NETLIST) $(MAP_CASE)/tdu_top.v 'u_bist_ctrl.bist_fail[9]'
	! $(call handoff_map,$(MAP_CASE)/tdu_top.v,$(MAP_CASE)/map) 2> $(MAP_CASE)/map.log
	cat $(MAP_CASE)/map.log
	grep -q 'reaches 0 status flops' $(MAP_CASE)/map.log
