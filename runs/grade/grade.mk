# readings for the record of the 900 MHz grade: the routed levels of a finished build timed under the grade's
# functional constraints, one corner a session; they read the build and write only under GRADE_OUT
#   make -f runs/grade/grade.mk BUILD=<build> GRADE_OUT=<folder> THREADS=4 grade-retime
# and a probe of the top's control mutant 106: the top bench's contention test on the project's own edits of the
# held table's release, at the grade's clock and at the release's, with the bench as it is and without its held-table
# rounds; it reads the RTL and the bench and writes only under PROBE_OUT (mutant_probe.py tells the edits)
#   make -f runs/grade/grade.mk PROBE_OUT=<folder> grade-mutant-probe
#   make -f runs/grade/grade.mk PROBE_OUT=<folder> grade-mutant-probe-bad
include flow/flow.mk

GRADE_OUT ?= $(BUILD)/grade-retime
RETIME_SDC_LANE ?= grade/900/constraints/wfe_lane.sdc
RETIME_SDC_TOP ?= grade/900/constraints/wfe_top.sdc
RETIME_SDC_ECO ?= grade/900/eco/wfe_top.sdc
RETIME_LIBS_slow = $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS)
RETIME_LIBS_fast = $(LVT_FAST_LIBS) $(SLVT_FAST_LIBS) $(SRAM_LIBS)

# $(call retime,NAME,FOLDER,SDC,CORNER,KIND,EXTRA_LIBS)
retime = RETIME_NAME=$(1) RETIME_DB=$(2)/6_final.odb RETIME_SPEF=$(2)/6_final.spef RETIME_SDC=$(3) RETIME_KIND=$(5) \
	RETIME_LIBS="$(RETIME_LIBS_$(4)) $(6)" $(call layout,runs/grade/retime.tcl,$(GRADE_OUT)/$(1)_$(5).log) && \
	grep -E '^(retime|class|path)' $(GRADE_OUT)/$(1)_$(5).log

.PHONY: grade-retime
grade-retime:
	@mkdir -p $(GRADE_OUT)
	@$(call retime,lane,$(BUILD)/$(LANE),$(RETIME_SDC_LANE),slow,setup)
	@$(call retime,lane,$(BUILD)/$(LANE),$(RETIME_SDC_LANE),fast,hold)
	@$(call retime,top,$(BUILD)/$(TOP),$(RETIME_SDC_TOP),slow,setup,$(LANE_SLOW_LIB))
	@$(call retime,top,$(BUILD)/$(TOP),$(RETIME_SDC_TOP),fast,hold,$(LANE_FAST_LIB))
	@$(call retime,top_eco,$(BUILD)/eco/$(TOP),$(RETIME_SDC_ECO),slow,setup,$(LANE_SLOW_LIB))
	@$(call retime,top_eco,$(BUILD)/eco/$(TOP),$(RETIME_SDC_ECO),fast,hold,$(LANE_FAST_LIB))

PYTHON ?= python3
PROBE_OUT ?= $(BUILD)/grade-mutant-probe
PROBE_PERIODS ?= 1.111 1.25
PROBE_SLOTS = slot0 slot1 slot2 slot3 slot4 slot5 slot6 slot7

# $(call mutant_probe_run,FOLDER,PERIOD,SEED): the contention test on an edited copy, one log a run
mutant_probe_run = $(call simulate,$(PROBE_OUT)/$(1)/files.f,wfe_top_tb,1) +test=contention +seed=$(3) +period_ns=$(2) \
	> $(PROBE_OUT)/$(1)_$(2)_seed$(3).log 2>&1
# $(call mutant_probe,FOLDER,PERIOD,SEEDS,EXPECT): the runs of those seeds, judged together by their verdict lines
mutant_probe = logs=""; for seed in $(3); do $(call mutant_probe_run,$(1),$(2),$${seed}); \
	logs="$${logs} $(PROBE_OUT)/$(1)_$(2)_seed$${seed}.log"; done; $(PYTHON) runs/grade/mutant_probe.py judge $(4) $${logs}

# the design's own bench must catch every edit at both clocks; the bench without its held-table rounds must miss
# at least one one-slot edit at each clock, which shows that those rounds are what catch them
.PHONY: grade-mutant-probe grade-mutant-probe-bad
grade-mutant-probe:
	@mkdir -p $(PROBE_OUT) && rm -f $(PROBE_OUT)/*.log
	@for edit in none statement held_table $(PROBE_SLOTS); do $(PYTHON) runs/grade/mutant_probe.py list $$edit $(PROBE_OUT) > /dev/null || exit 1; done
	@for edit in none $(PROBE_SLOTS); do $(PYTHON) runs/grade/mutant_probe.py list $$edit $(PROBE_OUT) weak > /dev/null || exit 1; done
	@seeds="$$($(PYTHON) runs/grade/mutant_probe.py seeds contention)" || exit 1; echo "contention runs of the bench: seeds $${seeds}"; \
	status=0; \
	for period in $(PROBE_PERIODS); do \
	  echo "clk at $${period} ns, the design's bench:"; \
	  $(call mutant_probe,none,$${period},$${seeds},passed) || status=1; \
	  for edit in statement held_table $(PROBE_SLOTS); do $(call mutant_probe,$${edit},$${period},$${seeds},caught) || status=1; done; \
	  echo "clk at $${period} ns, the bench without its held-table rounds:"; \
	  $(call mutant_probe,none_weak,$${period},$${seeds},passed) || status=1; \
	  logs=""; for edit in $(PROBE_SLOTS); do for seed in $${seeds}; do $(call mutant_probe_run,$${edit}_weak,$${period},$${seed}); \
	    logs="$${logs} $(PROBE_OUT)/$${edit}_weak_$${period}_seed$${seed}.log"; done; done; \
	  $(PYTHON) runs/grade/mutant_probe.py judge missed $${logs} || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant probe: PASS"; else echo "mutant probe: FAIL"; fi; exit $$status

# the bad input: an edit of a comment alone, which the probe must not take as caught
grade-mutant-probe-bad:
	@mkdir -p $(PROBE_OUT)
	@$(PYTHON) runs/grade/mutant_probe.py list comment $(PROBE_OUT) > /dev/null
	@if $(call mutant_probe,comment,1.111,1,caught); then echo "mutant probe on a comment edit: PASS, so the probe is wrong"; exit 1; \
	else echo "mutant probe on a comment edit: FAIL, as it must"; fi
