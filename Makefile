# Rockrose-WFE tile: RTL to GDS at both levels
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/protocol/model.mk
include checks/checks.mk
include eco/eco.mk
include checks/revision.mk
include handoff/handoff.mk
include tb/units.mk

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: all ci signoff cases cases-check reference-check bench-lane bench-top early-lane early-top

all: lane-place top-place

# reference model and generated cases
reference-check:
	$(PYTHON) model/check_model.py
cases:
	$(PYTHON) model/make_cases.py
cases-check:
	$(PYTHON) model/make_cases.py --check

# testbench, coverage and mutants through the sign-off command
# the lane's mutants take longer than the top's, so CI gives the lane's run more jobs
SIGNOFF_LANE_JOBS ?= $(SIGNOFF_JOBS)
bench-lane:
	$(SIGNOFF) run signoff/wfe_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_LANE_JOBS) --out $(BUILD)/signoff/ci-lane-bench
bench-top:
	$(SIGNOFF) run signoff/wfe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-bench

# the top bench's request checks on faulty copies of the request port and miss table (runs/request_probe.py):
# every run of the design's bench on each copy, one of which must fail, and on an unchanged copy, where all
# must pass; then the workload run with req_ready never low, whose missing pattern must fail it
REQUEST_PROBE_OUT ?= $(BUILD)/request-probe
REQUEST_PROBE_PERIOD ?= 1.25
REQUEST_PROBE_EDITS = swap fetch_swap changed lost bubble repeat
request_probe_run = $(call simulate,$(REQUEST_PROBE_OUT)/$(1)/files.f,wfe_top_tb,1) $(2) +period_ns=$(REQUEST_PROBE_PERIOD) \
	> $(REQUEST_PROBE_OUT)/$(1)_$$($(PYTHON) runs/request_probe.py name "$(2)").log 2>&1
.PHONY: bench-request-probe
bench-request-probe:
	@mkdir -p $(REQUEST_PROBE_OUT) && rm -f $(REQUEST_PROBE_OUT)/*.log
	@$(PYTHON) runs/request_probe.py runs > $(REQUEST_PROBE_OUT)/runs.txt
	@status=0; \
	for edit in none $(REQUEST_PROBE_EDITS); do \
	  $(PYTHON) runs/request_probe.py list $$edit $(REQUEST_PROBE_OUT) > /dev/null || exit 1; \
	  while IFS= read -r args; do $(call request_probe_run,$${edit},$$args); done < $(REQUEST_PROBE_OUT)/runs.txt; \
	  if [ $$edit = none ]; then expect=passed; else expect=caught; fi; \
	  $(PYTHON) runs/request_probe.py judge $$expect $$edit $(REQUEST_PROBE_OUT)/$${edit}_*.log || status=1; \
	done; \
	$(call request_probe_run,none,+test=workload +ready_percent=100); \
	$(PYTHON) runs/request_probe.py judge caught patterns $(REQUEST_PROBE_OUT)/none_test-workload_ready_percent-100.log || status=1; \
	if [ $$status -eq 0 ]; then echo "request probe: PASS"; else echo "request probe: FAIL"; fi; exit $$status

# constraints and taps before routing
early-lane: $(BUILD)/$(LANE)/3_4_detail.def
	$(SIGNOFF) run signoff/wfe_lane.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-lane-early
early-top: $(BUILD)/$(TOP)/3_4_detail.def
	$(SIGNOFF) run signoff/wfe_top.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-top-early

# the benches run beside the layout; the checks read what the layout has built, so they follow it
.PHONY: ci-layout
ci: reference-check cases-check
	$(MAKE) bench-lane bench-top bench-hit-follow ci-layout
# the layout side runs at a lower priority, since the top bench's compile and mutants set CI's time
ci-layout:
	nice -n 10 $(MAKE) lane-place top-place
	nice -n 10 $(MAKE) lane-place-equivalence early-lane early-top checks check-request-cone bad-request-cone

# every level from the RTL to GDS, the whole sign-off at each level, then the own checks; a failing level stops nothing
# the revision follows the base, from the base's routed databases
# A step that fails leaves a mark and the next one still runs. Each recursive make has a line of its own, because
# make -n runs such lines, and a sign-off command beside one would run too.
SIGNOFF_OUT = $(BUILD)/signoff
.PHONY: signoff-base signoff-revision
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/signoff.failed
	$(MAKE) signoff-base || touch $(SIGNOFF_OUT)/signoff.failed
	$(MAKE) signoff-revision || touch $(SIGNOFF_OUT)/signoff.failed
	$(MAKE) records || touch $(SIGNOFF_OUT)/signoff.failed
	test ! -e $(SIGNOFF_OUT)/signoff.failed
signoff-base: lane-gds lane-views top-gds run-pictures $(GRADE_DESIGNS)
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/base.failed
	$(SIGNOFF) run signoff/$(CONFIG_LANE).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(CONFIG_LANE) || touch $(SIGNOFF_OUT)/base.failed
	$(SIGNOFF) run signoff/$(CONFIG_TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(CONFIG_TOP) || touch $(SIGNOFF_OUT)/base.failed
	$(MAKE) checks checks-final || touch $(SIGNOFF_OUT)/base.failed
	test ! -e $(SIGNOFF_OUT)/base.failed
signoff-revision: eco $(PICTURES)/wfe_top_eco_layout.png
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/revision.failed
	$(SIGNOFF) run signoff/$(CONFIG_LANE)_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(CONFIG_LANE)_eco || touch $(SIGNOFF_OUT)/revision.failed
	$(SIGNOFF) run signoff/$(CONFIG_TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(CONFIG_TOP)_eco || touch $(SIGNOFF_OUT)/revision.failed
	$(MAKE) checks-revision check-flat-timing-revision || touch $(SIGNOFF_OUT)/revision.failed
	$(MAKE) handoff || touch $(SIGNOFF_OUT)/revision.failed
	test ! -e $(SIGNOFF_OUT)/revision.failed

# the 900 MHz grade, whole, in its own build folder (grade/900/grade.mk)
.PHONY: signoff-900
signoff-900:
	$(MAKE) GRADE=900 BUILD=build/900 signoff

# the run's figures and pictures go into runs/ only after the hand-off manifests have read the tree
SIGNOFF_NAMES = $(CONFIG_LANE) $(CONFIG_LANE)_eco $(CONFIG_TOP) $(CONFIG_TOP)_eco
.PHONY: records
records:
	$(PYTHON) runs/figures.py $(SIGNOFF_OUT) runs/signoff.csv $(SIGNOFF_NAMES)
	cp $(PICTURES)/wfe_lane_layout.png runs/$(CONFIG_LANE)_layout.png
	cp $(PICTURES)/wfe_top_layout.png runs/$(CONFIG_TOP)_layout.png
	cp $(PICTURES)/wfe_top_eco_layout.png runs/$(CONFIG_TOP)_eco_layout.png
