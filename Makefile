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

test-function-top:
	$(SIGNOFF) run signoff/tdu_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function

test-function-slice:
	$(SIGNOFF) run signoff/tdu_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice-function

test-slice: slice-ci
	$(SIGNOFF) run signoff/tdu_slice.toml -j $(THREADS) --early $(BUILD)/tdu_slice/placed/tdu_slice.def --out $(CI_OUT)/slice-early

test-top: top-synth
	$(SIGNOFF) run signoff/tdu_top.toml -j $(THREADS) --early $(BUILD)/tdu_top/synth/tdu_top.v --out $(CI_OUT)/top-early

test-checks: slice-floorplan-check-case top-scan-check-case check-reset-x check-reset-x-case check-scan-slice check-scan-slice-case \
  check-nested-pins-case

# Every level to GDS with its hand-off views, then sign-off of both levels and
# the own checks. The two sign-off runs are independent, since the top reads
# the slice's power from its configuration, so make -j runs them side by side.
.PHONY: signoff-slice signoff-top signoff-checks
signoff: signoff-checks views

signoff-slice: slice-final slice-abstract
	$(SIGNOFF) run signoff/tdu_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-final top-power-sources
	$(SIGNOFF) run signoff/tdu_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-checks: signoff-slice signoff-top
	$(MAKE) check-scan-slice-routed check-scan-top-routed check-reset-x-netlist check-nested-pins flat-timing

# protocol models, outside CI
model:
	model/run.sh

clean:
	rm -rf $(BUILD)/tdu_slice $(BUILD)/tdu_top $(CI_OUT)
