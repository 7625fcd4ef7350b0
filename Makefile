# Marooner-TDU
.PHONY: all test test-function test-function-top test-function-slice test-slice test-top test-checks model signoff clean

all: test

BUILD ?= build
SIGNOFF ?= signoff
# --record, say, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
CI_OUT := $(BUILD)/ci

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/flat.mk
include flow/views.mk

# landing check
test: test-function test-slice test-top test-checks

test-function: test-function-top test-function-slice

# The function groups of a level run as separate sign-off runs side by side,
# because each builds its own testbench and that build is one long compile
# on a single core. Top mutants is the longest chain, so it gets the most
# cores. Each entry is OUT:GROUPS:CORES.
TOP_FUNCTION_RUNS := top-mutants:mutants:$(THREADS) top-function:lock,design,bench:1 top-coverage:coverage:1
SLICE_FUNCTION_RUNS := slice-mutants:mutants:2 slice-function:lock,design,bench:1 slice-coverage:coverage:1

# $(call signoff_side_by_side,CONFIG,RUNS) starts the runs at once, each with
# its log beside its folder, prints the logs when all have ended and fails
# if any run failed
signoff_background = { $(SIGNOFF) run $(1) -j $(word 3,$(2)) --only $(word 2,$(2)) --out $(CI_OUT)/$(word 1,$(2)) \
  > $(CI_OUT)/$(word 1,$(2)).log 2>&1; echo $$? > $(CI_OUT)/$(word 1,$(2)).status; } &
signoff_side_by_side = mkdir -p $(CI_OUT) && rm -f $(foreach run,$(2),$(CI_OUT)/$(firstword $(subst :, ,$(run))).status) || exit 1; \
  $(foreach run,$(2),$(call signoff_background,$(1),$(subst :, ,$(run)))) wait; \
  status=0; for out in $(foreach run,$(2),$(firstword $(subst :, ,$(run)))); do \
    cat $(CI_OUT)/$$out.log; test "$$(cat $(CI_OUT)/$$out.status 2>/dev/null)" = 0 || status=1; \
  done; exit $$status

test-function-top:
	$(call signoff_side_by_side,signoff/tdu_top.toml,$(TOP_FUNCTION_RUNS))

test-function-slice:
	$(call signoff_side_by_side,signoff/tdu_slice.toml,$(SLICE_FUNCTION_RUNS))

# The early runs need two cores each to end well before top mutants.
EARLY_CORES := 2

test-slice: slice-ci
	$(SIGNOFF) run signoff/tdu_slice.toml -j $(EARLY_CORES) --early $(BUILD)/tdu_slice/placed/tdu_slice.def --out $(CI_OUT)/slice-early

test-top: top-synth
	$(SIGNOFF) run signoff/tdu_top.toml -j $(EARLY_CORES) --early $(BUILD)/tdu_top/synth/tdu_top.v --out $(CI_OUT)/top-early

test-checks: slice-floorplan-check-case top-scan-check-case check-reset-x check-reset-x-case check-scan-slice check-scan-slice-case \
  check-nested-pins-case

# Every level to GDS with its hand-off views, then sign-off of both levels and
# the own checks. The top's run judges the slice as a hardened block, and its
# levels check needs the slice's own run to have passed on the same GDS, so
# the top's run waits for the slice's. The top's layout is built meanwhile.
.PHONY: signoff-slice signoff-top signoff-checks
signoff: signoff-checks views

signoff-slice: slice-final slice-abstract
	$(SIGNOFF) run signoff/tdu_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-final top-power-sources signoff-slice
	$(SIGNOFF) run signoff/tdu_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-checks: signoff-slice signoff-top
	$(MAKE) check-scan-slice-routed check-scan-top-routed check-reset-x-netlist check-nested-pins flat-timing

# protocol models, outside CI
model:
	model/run.sh

clean:
	rm -rf $(BUILD)/tdu_slice $(BUILD)/tdu_top $(CI_OUT)

# The layout pictures of the README and the specification, scaled from the
# routed levels' pictures with ImageMagick (Debian's imagemagick). Not part
# of make test.
.PHONY: doc-images
doc-images: $(BUILD)/tdu_top/final/tdu_top_routed.png $(BUILD)/tdu_slice/final/tdu_slice_routed.png
	convert $(BUILD)/tdu_top/final/tdu_top_routed.png -resize 900x doc/images/tdu_top_routed.png
	convert $(BUILD)/tdu_slice/final/tdu_slice_routed.png -resize 600x doc/images/tdu_slice_routed.png
