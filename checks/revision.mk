ifndef CHECK_BUILD
include checks/checks.mk
endif

# the revision against the frozen base at both levels; the lane's revision is a copy of the base lane
REVISION_BUILD = $(CHECK_BUILD)/revision
REVISION_BASE_TOP_DB ?= $(BUILD)/$(TOP)/6_final.odb
REVISION_TOP_DB ?= $(BUILD)/eco/$(TOP)/6_final.odb
REVISION_BASE_TOP_SPEF ?= $(dir $(REVISION_BASE_TOP_DB))6_final.spef
REVISION_TOP_SPEF ?= $(dir $(REVISION_TOP_DB))6_final.spef
REVISION_BASE_TOP_SDC ?= $(SDC_$(TOP))
REVISION_TOP_SDC ?= $(ECO_SDC)
REVISION_BASE_LANE_DB ?= $(BUILD)/$(LANE)/6_final.odb
REVISION_LANE_DB ?= $(BUILD)/eco/$(LANE)/6_final.odb
REVISION_BASE_LANE_SPEF ?= $(dir $(REVISION_BASE_LANE_DB))6_final.spef
REVISION_LANE_SPEF ?= $(dir $(REVISION_LANE_DB))6_final.spef
REVISION_BASE_LANE_SDC ?= $(SDC_$(LANE))
REVISION_LANE_SDC ?= $(SDC_$(LANE))

# one corner a session; the top reads the lanes as their timing views
REVISION_LIBS_LANE_slow = $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS)
REVISION_LIBS_LANE_fast = $(LVT_FAST_LIBS) $(SLVT_FAST_LIBS) $(SRAM_LIBS)
REVISION_LIBS_TOP_slow = $(REVISION_LIBS_LANE_slow) $(LANE_SLOW_LIB)
REVISION_LIBS_TOP_fast = $(REVISION_LIBS_LANE_fast) $(LANE_FAST_LIB)
REVISION_CORNERS = slow fast
revision_short = $(if $(filter TOP,$(1)),top,lane)
revision_shown = ^(PASS|OPEN|FAIL) |^    |^run time|: (PASS|OPEN|FAIL)

# $(call revision_pair,SCRIPT,FOLDER,NAME,LEVEL,BASE_DB,DB,ENVIRONMENT,BASE_ENVIRONMENT,REVISION_ENVIRONMENT):
# a session on the base writes its snapshot, and a session on the revision judges against it; a failure sets status
revision_pair = echo "$(3):"; rm -f $(2)/$(3).base; \
	( $(7) $(8) CHECK_LEVEL=$($(4)) CHECK_INPUT=$(strip $(5)) CHECK_SNAPSHOT=$(2)/$(3).base \
	    $(call layout,$(1),$(2)/$(3)_base.log) ) > /dev/null || { status=1; grep -E '^FAIL ' $(2)/$(3)_base.log || tail -n 20 $(2)/$(3)_base.log; }; \
	( $(7) $(9) CHECK_LEVEL=$($(4)) CHECK_INPUT=$(strip $(6)) CHECK_BASE=$(2)/$(3).base \
	    $(call layout,$(1),$(2)/$(3).log) ) > /dev/null || status=1; \
	grep -E '$(revision_shown)' $(2)/$(3).log || tail -n 20 $(2)/$(3).log;

revision_verdict = if [ $$status -ne 0 ]; then echo "$(1): FAIL"; elif grep -qE ': OPEN' $(2)/*.log; then echo "$(1): OPEN"; \
	else echo "$(1): PASS"; fi; test $$status -eq 0

# $(call revision_clock_pair,FOLDER,LEVEL,CORNER,DB,SPEF)
revision_clock_pair = $(call revision_pair,checks/revision_clocks.tcl,$(1),$(call revision_short,$(2))_$(3),$(2),$(REVISION_BASE_$(2)_DB),$(4), \
	CHECK_CORNER=$(3) CHECK_LIBS="$(REVISION_LIBS_$(2)_$(3))", \
	CHECK_SPEF=$(REVISION_BASE_$(2)_SPEF) CHECK_SDC=$(REVISION_BASE_$(2)_SDC),CHECK_SPEF=$(strip $(5)) CHECK_SDC=$(REVISION_$(2)_SDC))

# $(call revision_clocks,FOLDER,TOP_DB,TOP_SPEF,LANE_DB,LANE_SPEF)
revision_clocks = mkdir -p $(1) && rm -f $(1)/*.log && status=0; \
	$(foreach corner,$(REVISION_CORNERS),$(call revision_clock_pair,$(1),LANE,$(corner),$(4),$(5))) \
	$(foreach corner,$(REVISION_CORNERS),$(call revision_clock_pair,$(1),TOP,$(corner),$(2),$(3))) \
	$(call revision_verdict,revision clocks,$(1))

# $(call revision_disturbance,FOLDER,TOP_DB,LANE_DB)
revision_disturbance = mkdir -p $(1) && rm -f $(1)/*.log && status=0; \
	$(call revision_pair,checks/revision_disturbance.tcl,$(1),lane,LANE,$(REVISION_BASE_LANE_DB),$(3),CHECK_LIBS="$(REVISION_LIBS_LANE_slow)") \
	$(call revision_pair,checks/revision_disturbance.tcl,$(1),top,TOP,$(REVISION_BASE_TOP_DB),$(2),CHECK_LIBS="$(REVISION_LIBS_TOP_slow)") \
	$(call revision_verdict,revision disturbance,$(1))

# $(call revision_pins,FOLDER,TOP_DB,LANE_DB)
revision_pins = mkdir -p $(1) && rm -f $(1)/*.log && status=0; \
	$(call revision_pair,checks/revision_pins.tcl,$(1),lane,LANE,$(REVISION_BASE_LANE_DB),$(3)) \
	$(call revision_pair,checks/revision_pins.tcl,$(1),top,TOP,$(REVISION_BASE_TOP_DB),$(2)) \
	$(call revision_verdict,revision pins,$(1))

# flat timing of the revised tile, with the revision's budgets
.PHONY: check-flat-timing-revision
check-flat-timing-revision:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_BUILD=$(CHECK_BUILD)/flat-revision FLAT_TOP_NETLIST=$(BUILD)/eco/$(TOP)/6_final.v \
	    FLAT_TOP_SPEF=$(BUILD)/eco/$(TOP)/6_final.spef FLAT_LANE_NETLIST=$(BUILD)/eco/$(LANE)/6_final.v \
	    FLAT_LANE_SPEF=$(BUILD)/eco/$(LANE)/6_final.spef FLAT_SDC_func=$(ECO_SDC)

.PHONY: checks-revision check-revision-clocks check-revision-disturbance check-revision-pins
checks-revision: check-revision-clocks check-revision-disturbance check-revision-pins
check-revision-clocks check-revision-disturbance check-revision-pins: private THREADS = $(CHECK_THREADS)

check-revision-clocks:
	@$(call revision_clocks,$(REVISION_BUILD)/clocks,$(REVISION_TOP_DB),$(REVISION_TOP_SPEF),$(REVISION_LANE_DB),$(REVISION_LANE_SPEF))

check-revision-disturbance:
	@$(call revision_disturbance,$(REVISION_BUILD)/disturbance,$(REVISION_TOP_DB),$(REVISION_LANE_DB))

check-revision-pins:
	@$(call revision_pins,$(REVISION_BUILD)/pins,$(REVISION_TOP_DB),$(REVISION_LANE_DB))

# Clock arrivals of a changed top against the routed base top, at both corners: every flop in both within 5 ps,
# flops in one of them named. A placed database has no SPEF, so both sides then take parasitics estimated from
# placement; a routed one reads each side's own SPEF.
ECO_CLOCKS_BUILD = $(REVISION_BUILD)/eco_clocks
ECO_CLOCKS_BASE_DB ?= $(BUILD)/$(TOP)/6_final.odb
ECO_CLOCKS_SDC ?= $(SDC_$(TOP))

# $(call eco_clock_pair,FOLDER,CORNER,DB,PARASITICS,BASE_SPEF,SPEF,COMPARISON,NEW_SINKS,SDC)
eco_clock_pair = $(call revision_pair,checks/revision_clocks.tcl,$(1),top_$(2),TOP,$(ECO_CLOCKS_BASE_DB),$(3), \
	CHECK_CORNER=$(2) CHECK_LIBS="$(REVISION_LIBS_TOP_$(2))" CHECK_SDC=$(or $(strip $(9)),$(ECO_CLOCKS_SDC)) CHECK_PARASITICS=$(4) \
	CHECK_COMPARISON=$(7) CHECK_TREE_LIMITS=$(if $(filter eco,$(7)),1,0), \
	CHECK_SPEF=$(strip $(5)),CHECK_SPEF=$(strip $(6)) CHECK_NEW_SINKS="$(8)" \
	CHECK_MOVED_SINKS="$(if $(filter eco,$(7)),$(ECO_CLOCKS_MOVED_SINKS))")

# $(call eco_clocks,FOLDER,DB,PARASITICS,BASE_SPEF,SPEF,COMPARISON,NEW_SINKS,SDC)
eco_clocks = mkdir -p $(1) && rm -f $(1)/*.log && status=0; \
	$(foreach corner,$(REVISION_CORNERS),$(call eco_clock_pair,$(1),$(corner),$(2),$(3),$(4),$(5),$(or $(6),eco),$(7),$(8))) \
	$(call revision_verdict,$(or $(6),eco) clocks,$(1))

# The revision clocks check on a copy of the base with one flop added and one removed, nothing declared: it must
# pass and name both. The copy's wires are the base's, so both sides take parasitics from placement.
ONE_SIDE = $(REVISION_BUILD)/one_side
.PHONY: check-revision-clocks-one-side
check-revision-clocks-one-side: private THREADS = $(CHECK_THREADS)
check-revision-clocks-one-side:
	@mkdir -p $(ONE_SIDE)
	@STAND_IN_INPUT=$(ECO_CLOCKS_BASE_DB) STAND_IN_OUTPUT=$(ONE_SIDE)/6_final.odb \
	$(call layout,$(BAD_CASES)/revision_clocks_one_side.tcl,$(ONE_SIDE)/one_side.log)
	@grep '^one side' $(ONE_SIDE)/one_side.log
	@$(call eco_clocks,$(ONE_SIDE)/clocks,$(ONE_SIDE)/6_final.odb,placement,,,revision,)
	@for corner in $(REVISION_CORNERS); do \
	    grep -q '^    only in the base: u_req.fetch_pulse' $(ONE_SIDE)/clocks/top_$$corner.log && \
	    grep -q '^    only in the revision: u_req.one_side_flop/CLK' $(ONE_SIDE)/clocks/top_$$corner.log || \
	    { echo "top_$$corner: the flops in one database alone are not named"; exit 1; }; \
	done; echo "both flops named at $(REVISION_CORNERS)"

# the stand-in revision of the top, built from the base by a committed case, for use before the real revision exists
REVISION_STAND_IN = $(REVISION_BUILD)/stand_in/$(TOP)
.PHONY: revision-stand-in checks-revision-stand-in
revision-stand-in checks-revision-stand-in: private THREADS = $(CHECK_THREADS)

revision-stand-in:
	@mkdir -p $(REVISION_STAND_IN)
	@STAND_IN_INPUT=$(REVISION_BASE_TOP_DB) STAND_IN_OUTPUT=$(REVISION_STAND_IN)/6_final.odb \
	$(call layout,$(BAD_CASES)/revision_stand_in.tcl,$(REVISION_STAND_IN)/stand_in.log)
	@grep '^stand-in' $(REVISION_STAND_IN)/stand_in.log
	@cp $(REVISION_BASE_TOP_SPEF) $(REVISION_STAND_IN)/6_final.spef

checks-revision-stand-in: revision-stand-in
	@status=0; \
	( $(call revision_clocks,$(REVISION_BUILD)/stand_in/clocks,$(REVISION_STAND_IN)/6_final.odb,$(REVISION_STAND_IN)/6_final.spef,$(REVISION_LANE_DB),$(REVISION_LANE_SPEF)) ) || status=1; \
	( $(call revision_disturbance,$(REVISION_BUILD)/stand_in/disturbance,$(REVISION_STAND_IN)/6_final.odb,$(REVISION_LANE_DB)) ) || status=1; \
	( $(call revision_pins,$(REVISION_BUILD)/stand_in/pins,$(REVISION_STAND_IN)/6_final.odb,$(REVISION_LANE_DB)) ) || status=1; \
	test $$status -eq 0

# each check once on a bad input made from the revision (from the base, for the disturbance); these targets pass
# when the check fails
BAD_REVISION = $(BAD)/revision
.PHONY: bad-inputs-revision bad-revision-clocks bad-revision-disturbance bad-revision-pins
bad-inputs-revision: bad-revision-clocks bad-revision-disturbance bad-revision-pins
bad-revision-clocks bad-revision-disturbance bad-revision-pins: private THREADS = $(CHECK_THREADS)

# $(call revision_fault,CASE,INPUT,FOLDER): a copy of a database with the case's faults, as FOLDER/6_final.odb
revision_fault = mkdir -p $(3) && BAD_INPUT=$(2) BAD_OUTPUT=$(3)/6_final.odb \
	$(call layout,$(BAD_CASES)/$(1),$(3)/fault.log) && grep '^fault' $(3)/fault.log

bad-revision-clocks:
	@$(call revision_fault,revision_clock_buffer.tcl,$(REVISION_TOP_DB),$(BAD_REVISION)/clocks/top)
	@cp $(REVISION_TOP_SPEF) $(BAD_REVISION)/clocks/top/6_final.spef
	@$(call revision_fault,revision_clock_buffer.tcl,$(REVISION_LANE_DB),$(BAD_REVISION)/clocks/lane)
	@cp $(REVISION_LANE_SPEF) $(BAD_REVISION)/clocks/lane/6_final.spef
	@$(call revision_clocks,$(BAD_REVISION)/clocks,$(BAD_REVISION)/clocks/top/6_final.odb,$(BAD_REVISION)/clocks/top/6_final.spef,\
	    $(BAD_REVISION)/clocks/lane/6_final.odb,$(BAD_REVISION)/clocks/lane/6_final.spef); $(expect_failure)

bad-revision-disturbance:
	@$(call revision_fault,revision_disturbance_faults.tcl,$(REVISION_BASE_TOP_DB),$(BAD_REVISION)/disturbance/top)
	@$(call revision_fault,revision_disturbance_faults.tcl,$(REVISION_BASE_LANE_DB),$(BAD_REVISION)/disturbance/lane)
	@$(call revision_disturbance,$(BAD_REVISION)/disturbance,$(BAD_REVISION)/disturbance/top/6_final.odb,\
	    $(BAD_REVISION)/disturbance/lane/6_final.odb); $(expect_failure)

bad-revision-pins:
	@$(call revision_fault,revision_pin_faults.tcl,$(REVISION_TOP_DB),$(BAD_REVISION)/pins/top)
	@$(call revision_fault,revision_pin_faults.tcl,$(REVISION_LANE_DB),$(BAD_REVISION)/pins/lane)
	@$(call revision_pins,$(BAD_REVISION)/pins,$(BAD_REVISION)/pins/top/6_final.odb,$(BAD_REVISION)/pins/lane/6_final.odb); \
	$(expect_failure)
