ifndef LANE
include flow/flow.mk
endif
ifndef expect_failure
include checks/checks.mk
endif

PYTHON ?= python3
HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

# revisions: the revision's lane is a copy of the base lane, its top has its own build and port budgets
HANDOFF_REVISIONS := base eco
HANDOFF_TOP_base ?= $(BUILD)/$(TOP)
HANDOFF_TOP_eco ?= $(BUILD)/eco/$(TOP)
HANDOFF_LANE_base ?= $(BUILD)/$(LANE)
HANDOFF_LANE_eco ?= $(BUILD)/eco/$(LANE)
HANDOFF_SDC_func_base := $(SDC_$(TOP))
HANDOFF_SDC_func_eco := $(ECO_SDC)
HANDOFF_SDC_shift_base := $(SHIFT_SDC_TOP)
HANDOFF_SDC_shift_eco := $(SHIFT_SDC_TOP)
HANDOFF_LANE_SDC_func := $(SDC_$(LANE))
HANDOFF_LANE_SDC_shift := constraints/wfe_lane_shift.sdc
HANDOFF_RUNS_base := $(CONFIG_LANE) $(CONFIG_TOP)
HANDOFF_RUNS_eco := $(CONFIG_LANE)_eco $(CONFIG_TOP)_eco

handoff_copy = @mkdir -p $(@D) && cp $< $@

# the constraints written for the chip must stand alone: no sign-off file, none of its procedures, nothing sourced
# $(call sdc_standalone,FILE)
sdc_standalone = ( if grep -nE '/opt/signoff|clock_arrival|at_mean_arrival|^[[:space:]]*source[[:space:]]' $(1); then \
	echo "FAIL $(1) leans on the sign-off SDC script"; exit 1; fi; echo "PASS $(1) stands alone" )

# the top's abstract and timing model, one corner a session, from the mode's constraints without the port drivers
# $(call handoff_view,REVISION,CORNER)
handoff_view = LEVEL=$(TOP) STAGE=handoff_views STAGE_INPUT=$(HANDOFF_TOP_$(1))/6_final.odb LEVEL_DIR=flow/$(FOLDER_$(TOP)) \
	SDC=$(HANDOFF_SDC_func_$(1)) PNR_LIBS="$(VIEW_LIBS_$(2)) $(LANE_VIEWS)/$(LANE)_$(2).lib" CLOCK_TREE_BUILT=1 TIMING_VIEW=1 \
	VIEW_CORNER=$(2) VIEW_SPEF=$(HANDOFF_TOP_$(1))/6_final.spef VIEW_LIB=$(HANDOFF)/$(1)/lib/$(TOP)_$(2).lib \
	VIEW_LATENCY=$(HANDOFF)/$(1)/reports/$(TOP)_$(2).latency.rpt $(if $(filter slow,$(2)),VIEW_LEF=$(HANDOFF)/$(1)/lef/$(TOP).lef) \
	$(call layout,handoff/views.tcl,$(HANDOFF)/logs/$(1)/views_$(2).log)

define handoff_rules
HANDOFF_TOP_VIEWS_$(1) := $(HANDOFF)/$(1)/lef/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/lib/$(TOP)_$(corner).lib)
HANDOFF_FILES_$(1) := $$(HANDOFF_TOP_VIEWS_$(1)) \
	$(foreach level,$(TOP) $(LANE),$(HANDOFF)/$(1)/gds/$(level).gds $(HANDOFF)/$(1)/netlist/$(level).v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/spef/$(level)_$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/sdc/$(level)_$(mode).sdc)) \
	$(HANDOFF)/$(1)/lef/$(LANE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/lib/$(LANE)_$(corner).lib)

# copies of the routed build
$(HANDOFF)/$(1)/gds/$(TOP).gds: $(HANDOFF_TOP_$(1))/6_final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/gds/$(LANE).gds: $(HANDOFF_LANE_$(1))/6_final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/netlist/$(TOP).v: $(HANDOFF_TOP_$(1))/6_final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/netlist/$(LANE).v: $(HANDOFF_LANE_$(1))/6_final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/lef/$(LANE).lef: $(LANE_LEF)
	$$(handoff_copy)
$(HANDOFF)/$(1)/lib/$(LANE)_%.lib: $(LANE_VIEWS)/$(LANE)_%.lib
	$$(handoff_copy)

# ASAP7 has one extraction rule set, so each corner's SPEF is a copy of the final extraction
$(HANDOFF)/$(1)/spef/$(TOP)_%.spef: $(HANDOFF_TOP_$(1))/6_final.spef
	$$(handoff_copy)
$(HANDOFF)/$(1)/spef/$(LANE)_%.spef: $(HANDOFF_LANE_$(1))/6_final.spef
	$$(handoff_copy)

$$(HANDOFF_TOP_VIEWS_$(1)) &: $(HANDOFF_TOP_$(1))/6_final.odb $(HANDOFF_TOP_$(1))/6_final.spef $(HANDOFF_SDC_func_$(1)) \
	    $(SDC_FILES_$(TOP)) $(LANE_SLOW_LIB) $(LANE_TYPICAL_LIB) $(LANE_FAST_LIB) handoff/views.tcl flow/common/setup.tcl
	@mkdir -p $(HANDOFF)/$(1)/lef $(HANDOFF)/$(1)/lib $(HANDOFF)/$(1)/reports $(HANDOFF)/logs/$(1)
	@rm -f $$(HANDOFF_TOP_VIEWS_$(1))
	$$(call handoff_view,$(1),slow)
	$$(call handoff_view,$(1),typical)
	$$(call handoff_view,$(1),fast)

# the port reading, each level's sign-off report and the manifest, every time
$(HANDOFF)/$(1)/MANIFEST.rst: $$(HANDOFF_FILES_$(1)) handoff/port_reading.py handoff/signoff_reports.py handoff/manifest.py FORCE
	@rm -f $$@
	@mkdir -p $(HANDOFF)/$(1)/reports
	@$(PYTHON) handoff/port_reading.py $(HANDOFF)/$(1) --sides > $(HANDOFF)/$(1)/reports/port_reading.txt; \
	status=$$$$?; cat $(HANDOFF)/$(1)/reports/port_reading.txt; exit $$$$status
	@$(PYTHON) handoff/signoff_reports.py --runs $(HANDOFF_SIGNOFF) --out $(HANDOFF)/$(1)/signoff \
	    $(word 1,$(HANDOFF_RUNS_$(1)))=$(LANE):$(HANDOFF)/$(1)/gds/$(LANE).gds \
	    $(word 2,$(HANDOFF_RUNS_$(1)))=$(TOP):$(HANDOFF)/$(1)/gds/$(TOP).gds
	@$(PYTHON) handoff/manifest.py $(HANDOFF)/$(1) --revision $(1) --target handoff-$(1) \
	    --source "top database=$(HANDOFF_TOP_$(1))/6_final.odb" --source "lane database=$(HANDOFF_LANE_$(1))/6_final.odb" \
	    --source "top constraints=$(HANDOFF_SDC_func_$(1)) (func), $(HANDOFF_SDC_shift_$(1)) (shift)" \
	    --source "lane constraints=$(HANDOFF_LANE_SDC_func) (func), $(HANDOFF_LANE_SDC_shift) (shift)" \
	    --source "sign-off runs=$(addprefix $(HANDOFF_SIGNOFF)/,$(HANDOFF_RUNS_$(1)))" \
	    --note "GDS, netlists and SPEF are copies of the routed build's 6_final files, and the lane's LEF and Liberty \
	        copies of its views. The SPEF of each corner is a copy of the one extraction of the routed database, because \
	        ASAP7 has a single extraction rule set in this flow, so slow, typical and fast SPEF are equal." \
	    --note "The top's LEF (write_abstract_lef) and Liberty (write_timing_model) are written by handoff/views.tcl, \
	        one corner a session, from the functional constraints without the port drivers. The SDC of each level and \
	        mode is written by handoff/sdc.tcl from the routed database with its SPEF at the three corners, so that the \
	        port budgets count from the register nearest the mean clock arrival. It is in ps and fF and needs no \
	        sign-off SDC script. The sign-off folder holds each run's report.json and a verdict summary made from it."

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.rst
endef

# $(call handoff_sdc_rule,REVISION,LEVEL,MODE,BUILD_FOLDER,SDC)
define handoff_sdc_rule
$(HANDOFF)/$(1)/sdc/$(2)_$(3).sdc: $(4)/6_final.odb $(4)/6_final.spef $(5) $(SDC_FILES_$(2)) handoff/sdc.tcl \
	    $(if $(filter $(TOP),$(2)),$(LANE_SLOW_LIB) $(LANE_TYPICAL_LIB) $(LANE_FAST_LIB))
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	@rm -f $$@
	STAGE_INPUT=$(4)/6_final.odb HANDOFF_SPEF=$(4)/6_final.spef SDC=$(5) HANDOFF_SDC=$$@ \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(VIEW_LIBS_$(corner))$(if $(filter $(TOP),$(2)), $(LANE_VIEWS)/$(LANE)_$(corner).lib)") \
	$$(call layout,handoff/sdc.tcl,$(HANDOFF)/logs/$(1)/sdc_$(2)_$(3).log)
	@$$(call sdc_standalone,$$@) || { rm -f $$@; exit 1; }
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc_rule,$(revision),$(TOP),$(mode),$(HANDOFF_TOP_$(revision)),$(HANDOFF_SDC_$(mode)_$(revision))))\
    $(eval $(call handoff_sdc_rule,$(revision),$(LANE),$(mode),$(HANDOFF_LANE_$(revision)),$(HANDOFF_LANE_SDC_$(mode))))))

.PHONY: handoff
handoff: handoff-base handoff-eco

# every layout session below the hand-off targets, the flow's included, at the hand-off's thread count
handoff handoff-base handoff-eco bad-handoff-ports: THREADS = $(HANDOFF_THREADS)

# each hand-off check once on a bad input; these targets pass when the check fails
HANDOFF_BAD = $(HANDOFF)/bad
HANDOFF_BAD_CASES = tests/cases/handoff

.PHONY: bad-handoff bad-handoff-ports bad-handoff-sdc bad-handoff-signoff bad-handoff-tree
bad-handoff: bad-handoff-ports bad-handoff-sdc bad-handoff-signoff bad-handoff-tree

bad-handoff-ports: $(HANDOFF_FILES_base)
	@mkdir -p $(HANDOFF_BAD)
	sed -f $(HANDOFF_BAD_CASES)/lef_drop_pin.sed $(HANDOFF)/base/lef/$(TOP).lef > $(HANDOFF_BAD)/$(TOP).lef
	@$(call changed,$(HANDOFF)/base/lef/$(TOP).lef,$(HANDOFF_BAD)/$(TOP).lef)
	@$(PYTHON) handoff/port_reading.py $(HANDOFF)/base --replace lef/$(TOP).lef=$(HANDOFF_BAD)/$(TOP).lef; $(expect_failure)

# the committed constraints source the sign-off SDC script, so they are the bad input
bad-handoff-sdc:
	@$(call sdc_standalone,$(SDC_$(TOP))); $(expect_failure)

bad-handoff-signoff:
	@mkdir -p $(HANDOFF_BAD)/no_runs
	@$(PYTHON) handoff/signoff_reports.py --runs $(HANDOFF_BAD)/no_runs --out $(HANDOFF_BAD)/signoff \
	    $(LANE)=$(LANE):$(LANE_GDS); $(expect_failure)

# a clone of the last commit is read as clean, then with one changed file
bad-handoff-tree:
	@rm -rf $(HANDOFF_BAD)/tree $(HANDOFF_BAD)/tree_handoff
	@mkdir -p $(HANDOFF_BAD)/tree_handoff
	git clone -q . $(HANDOFF_BAD)/tree
	@echo "view" > $(HANDOFF_BAD)/tree_handoff/view.txt
	$(PYTHON) handoff/manifest.py $(HANDOFF_BAD)/tree_handoff --revision base --target bad-handoff-tree --tree $(HANDOFF_BAD)/tree
	@echo "changed after the commit" >> $(HANDOFF_BAD)/tree/README.md
	@$(PYTHON) handoff/manifest.py $(HANDOFF_BAD)/tree_handoff --revision base --target bad-handoff-tree --tree $(HANDOFF_BAD)/tree; $(expect_failure)
