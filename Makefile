# Rockrose-WFE tile: RTL to GDS at both levels
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/protocol/model.mk
include checks/checks.mk

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: all ci cases cases-check reference-check bench-lane bench-top early-lane early-top

all: lane-place top-place

# reference model and generated cases
reference-check:
	$(PYTHON) model/check_model.py
cases:
	$(PYTHON) model/make_cases.py
cases-check:
	$(PYTHON) model/make_cases.py --check

# testbench, coverage and mutants through the sign-off command
bench-lane:
	$(SIGNOFF) run signoff/wfe_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-lane-bench
bench-top:
	$(SIGNOFF) run signoff/wfe_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-bench

# constraints and taps before routing
early-lane: $(BUILD)/$(LANE)/3_4_detail.def
	$(SIGNOFF) run signoff/wfe_lane.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-lane-early
early-top: $(BUILD)/$(TOP)/1_synth.v
	$(SIGNOFF) run signoff/wfe_top.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-early

ci: reference-check cases-check bench-lane bench-top lane-place top-place early-lane early-top checks
