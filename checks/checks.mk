ifndef SYNTH
include tools/tools.mk
endif
ifndef LANE
include flow/flow.mk
endif

# the checks read what the flow has built and build nothing themselves
CHECK_THREADS ?= 4
CHECK_BUILD = $(BUILD)/checks
CHECK_LANE_DB ?= $(BUILD)/$(LANE)/3_4_detail.odb
CHECK_TOP_DB ?= $(BUILD)/$(TOP)/3_4_detail.odb
CHECK_LANE_FLOORPLAN ?= $(dir $(CHECK_LANE_DB))2_1_floorplan.def
CHECK_REVISION ?= base
SCAN_LANE_NETLIST ?= $(BUILD)/$(LANE)/3_4_detail.v
SCAN_TOP_NETLIST ?= $(BUILD)/$(TOP)/3_4_detail.v
XPROP_LANE_RTL ?= $(LANE_RTL)
XPROP_TOP_RTL ?= $(TOP_RTL)
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
TB_MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v

# $(call layout_check,SCRIPT,LOG,ENVIRONMENT): the shell's status is the check's
layout_check = ( $(3) $(call layout,$(1),$(2)) ) > /dev/null; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL) |: (PASS|OPEN|FAIL)' $(2) || tail -n 20 $(2); test $$status -eq 0

# $(call simulation_check,KEY,FILE_LIST,TOP,LOG,SHOWN): the verdict comes from the testbench's RESULT line
simulation_check = rm -f $(4); $(call simulate,$(2),$(3),1) > $(4) 2>&1; status=$$?; \
	$(if $(5),grep -E '$(5)' $(4);) tclsh checks/sim_result.tcl $(1) $(4) $$status

# $(call floorplan_check,LEVEL,DATABASE,LOG)
floorplan_check = $(call layout_check,checks/floorplan.tcl,$(3),CHECK_LEVEL=$(1) CHECK_INPUT=$(2) \
	CHECK_FLOORPLAN=$(CHECK_LANE_FLOORPLAN) CHECK_REVISION=$(CHECK_REVISION) CHECK_LEFS="$(PNR_LEFS_$(1))")

# $(call vt_check,LEVEL,DATABASE,LOG,LANE_COUNTS)
vt_check = $(call layout_check,checks/vt_mix.tcl,$(3),CHECK_LEVEL=$(1) CHECK_INPUT=$(2) CHECK_COUNTS=$(4) \
	CHECK_LEFS="$(PNR_LEFS_$(1))")

# $(call scan_flops,NETLIST): scan flops in a netlist, as a shell word
scan_flops = $$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' $(1))

# $(call scan_shift_check,LEVEL,NETLISTS,FOLDER,CHAINS,FLOPS)
scan_shift_check = for netlist in $(2); do test -r $$netlist || \
	{ echo "FAIL $(1)_scan_shift cannot be judged: no netlist $$netlist"; exit 1; }; done; \
	mkdir -p $(3) && tclsh checks/scan_shift/cells.tcl $(KIT_CELL_MODELS) $(3)/cells.v || exit 1; \
	{ echo "+define+SCAN_CHAINS=$(4)"; \
	  echo "+flops=$(5)"; \
	  printf '%s\n' $(3)/cells.v $(TB_MACRO_MODELS) $(2) checks/scan_shift/$(1)_dut.sv checks/scan_shift/scan_shift_tb.sv; \
	} > $(3)/$(1).f || exit 1; \
	$(call simulation_check,$(1)_scan_shift,$(3)/$(1).f,scan_shift_tb,$(3)/$(1).log,^chain [0-9])

# $(call xprop_check,LEVEL,RTL,FOLDER)
xprop_check = mkdir -p $(3) && printf '%s\n' checks/xprop/xprop_pkg.sv $(2) tb/models/*.v checks/xprop/xprop_gate_check.sv \
	    checks/xprop/xprop_$(1)_tb.sv > $(3)/$(1).f || exit 1; \
	$(call simulation_check,$(1)_xprop,$(3)/$(1).f,xprop_$(1)_tb,$(3)/$(1).log)

.PHONY: checks checks-lane checks-top
.PHONY: check-floorplan-lane check-floorplan-top check-scan-shift-lane check-scan-shift-top check-xprop-lane check-xprop-top
.PHONY: check-vt-lane check-vt-top
checks: checks-lane checks-top
checks-lane: check-floorplan-lane check-scan-shift-lane check-xprop-lane check-vt-lane
checks-top: check-floorplan-top check-scan-shift-top check-xprop-top check-vt-top

check-floorplan-lane check-floorplan-top check-vt-lane check-vt-top: private THREADS = $(CHECK_THREADS)

# floorplan and scan targets of a placed database
check-floorplan-lane:
	@mkdir -p $(CHECK_BUILD)
	@$(call floorplan_check,$(LANE),$(CHECK_LANE_DB),$(CHECK_BUILD)/floorplan_lane.log)

check-floorplan-top:
	@mkdir -p $(CHECK_BUILD)
	@$(call floorplan_check,$(TOP),$(CHECK_TOP_DB),$(CHECK_BUILD)/floorplan_top.log)

# scan shift through every chain of the stitched netlists, with the kit's cell models; the top's run holds its lanes
check-scan-shift-lane:
	@$(call scan_shift_check,lane,$(SCAN_LANE_NETLIST),$(CHECK_BUILD)/scan_shift,2,$(call scan_flops,$(SCAN_LANE_NETLIST)))

check-scan-shift-top:
	@$(call scan_shift_check,top,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),$(CHECK_BUILD)/scan_shift,12,$$(( \
	    $(call scan_flops,$(SCAN_TOP_NETLIST)) + $$(grep -cE '^\s*wfe_lane ' $(SCAN_TOP_NETLIST)) * $(call scan_flops,$(SCAN_LANE_NETLIST)) )))

# four states from reset, with the macros and registers unknown
check-xprop-lane:
	@$(call xprop_check,lane,$(XPROP_LANE_RTL),$(CHECK_BUILD)/xprop)

check-xprop-top:
	@$(call xprop_check,top,$(XPROP_TOP_RTL),$(CHECK_BUILD)/xprop)

# SLVT share at each level; the top also gives the tile's, from the lane's counts
check-vt-lane:
	@mkdir -p $(CHECK_BUILD)
	@$(call vt_check,$(LANE),$(CHECK_LANE_DB),$(CHECK_BUILD)/vt_lane.log,$(CHECK_BUILD)/vt_lane.counts)

check-vt-top: check-vt-lane
	@$(call vt_check,$(TOP),$(CHECK_TOP_DB),$(CHECK_BUILD)/vt_top.log,$(CHECK_BUILD)/vt_lane.counts)

# each check once on a bad input made from the real one; these targets pass when the check fails
BAD = $(CHECK_BUILD)/bad
BAD_CASES = tests/cases/checks
expect_failure = if [ $$? -eq 0 ]; then echo "the check passed a bad input"; exit 1; fi; \
	echo "the check failed on its bad input"

# $(call changed,ORIGINAL,COPY): a recipe that no longer applies changes nothing
changed = ! cmp -s $(1) $(2) || { echo "$(2) is the same as $(1)"; exit 1; }

.PHONY: bad-inputs bad-floorplan-lane bad-floorplan-top bad-scan-shift-lane bad-xprop-lane bad-xprop-gate bad-xprop-top
.PHONY: bad-vt-lane
bad-inputs: bad-floorplan-lane bad-floorplan-top bad-scan-shift-lane bad-xprop-lane bad-xprop-gate bad-xprop-top bad-vt-lane
bad-floorplan-lane bad-floorplan-top bad-vt-lane: private THREADS = $(CHECK_THREADS)

bad-floorplan-lane:
	@mkdir -p $(BAD)
	@BAD_INPUT=$(CHECK_LANE_DB) BAD_OUTPUT=$(BAD)/wfe_lane_faults.odb \
	$(call layout,$(BAD_CASES)/floorplan_lane_faults.tcl,$(BAD)/floorplan_lane_faults.log)
	@grep '^fault' $(BAD)/floorplan_lane_faults.log
	@$(call floorplan_check,$(LANE),$(BAD)/wfe_lane_faults.odb,$(BAD)/floorplan_lane.log); $(expect_failure)

bad-floorplan-top:
	@mkdir -p $(BAD)
	@BAD_INPUT=$(CHECK_TOP_DB) BAD_OUTPUT=$(BAD)/wfe_top_faults.odb \
	$(call layout,$(BAD_CASES)/floorplan_top_faults.tcl,$(BAD)/floorplan_top_faults.log)
	@grep '^fault' $(BAD)/floorplan_top_faults.log
	@$(call floorplan_check,$(TOP),$(BAD)/wfe_top_faults.odb,$(BAD)/floorplan_top.log); $(expect_failure)

bad-scan-shift-lane:
	@mkdir -p $(BAD)
	sed -f $(BAD_CASES)/scan_shift_cut_chain.sed $(SCAN_LANE_NETLIST) > $(BAD)/wfe_lane_cut_chain.v
	@$(call changed,$(SCAN_LANE_NETLIST),$(BAD)/wfe_lane_cut_chain.v)
	@$(call scan_shift_check,lane,$(BAD)/wfe_lane_cut_chain.v,$(BAD)/scan_shift,2,$(call scan_flops,$(BAD)/wfe_lane_cut_chain.v)); \
	$(expect_failure)

bad-xprop-lane:
	@mkdir -p $(BAD)
	sed -f $(BAD_CASES)/xprop_valid_bits_unreset.sed rtl/lane/lane_nodebuf.sv > $(BAD)/lane_nodebuf.sv
	@$(call changed,rtl/lane/lane_nodebuf.sv,$(BAD)/lane_nodebuf.sv)
	@$(call xprop_check,lane,$(patsubst rtl/lane/lane_nodebuf.sv,$(BAD)/lane_nodebuf.sv,$(LANE_RTL)),$(BAD)/xprop); \
	$(expect_failure)

bad-xprop-gate:
	@mkdir -p $(BAD)
	sed -f $(BAD_CASES)/xprop_gate_off_in_reset.sed rtl/lane/lane_il.sv > $(BAD)/lane_il.sv
	@$(call changed,rtl/lane/lane_il.sv,$(BAD)/lane_il.sv)
	@$(call xprop_check,lane,$(patsubst rtl/lane/lane_il.sv,$(BAD)/lane_il.sv,$(LANE_RTL)),$(BAD)/xprop); \
	$(expect_failure)

bad-xprop-top:
	@mkdir -p $(BAD)
	sed -f $(BAD_CASES)/xprop_no_tag_sweep.sed rtl/top/top_cache.sv > $(BAD)/top_cache.sv
	@$(call changed,rtl/top/top_cache.sv,$(BAD)/top_cache.sv)
	@$(call xprop_check,top,$(patsubst rtl/top/top_cache.sv,$(BAD)/top_cache.sv,$(TOP_RTL)),$(BAD)/xprop); \
	$(expect_failure)

bad-vt-lane:
	@mkdir -p $(BAD)
	@BAD_INPUT=$(CHECK_LANE_DB) BAD_OUTPUT=$(BAD)/wfe_lane_slvt.odb \
	$(call layout,$(BAD_CASES)/vt_mix_lane_slvt.tcl,$(BAD)/vt_mix_lane_slvt.log)
	@grep '^fault' $(BAD)/vt_mix_lane_slvt.log
	@$(call vt_check,$(LANE),$(BAD)/wfe_lane_slvt.odb,$(BAD)/vt_lane.log,$(BAD)/vt_lane.counts); $(expect_failure)

# flat timing of the tile from both levels' final netlists and parasitics, one session a mode and corner, side by side;
# it reads the final build, so it stays out of the placed-database aggregates that CI runs
FLAT_BUILD = $(CHECK_BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/$(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/$(TOP)/6_final.spef
FLAT_LANE_NETLIST ?= $(BUILD)/$(LANE)/6_final.v
FLAT_LANE_SPEF ?= $(BUILD)/$(LANE)/6_final.spef
FLAT_SDC_func ?= $(SDC_$(TOP))
FLAT_SDC_shift ?= $(SHIFT_SDC_TOP)
FLAT_LIBS_slow = $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(LVT_FAST_LIBS) $(SLVT_FAST_LIBS) $(SRAM_LIBS)
FLAT_SESSIONS = func:slow func:fast shift:slow shift:fast
# four sessions of two threads: eight in all
FLAT_THREADS ?= 2
FLAT_TIMEOUT_S ?= 900
FLAT_CROSSING_PATHS ?= 10

# $(call flat_session,MODE,CORNER,FOLDER,LANE_SPEF,SDC): one session in the background, its pid kept
flat_session = ( CHECK_TOP=$(TOP) CHECK_LANE=$(LANE) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(FLAT_LIBS_$(2))" \
	CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) CHECK_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	CHECK_LANE_SPEF=$(4) CHECK_SDC=$(5) CHECK_CROSSING_PATHS=$(FLAT_CROSSING_PATHS) CHECK_REPORT=$(3)/$(1)_$(2).rpt \
	$(call layout,checks/flat_timing.tcl,$(3)/$(1)_$(2).log) ) > /dev/null 2>&1 & pids="$$pids $$!";

# $(call flat_timing_check,FOLDER,LANE_SPEF,SDC_FUNC,SESSIONS): a session fails that ends without its verdict line,
# on an error, a crash or the time-out, whose signal the timeout command writes into the log
flat_timing_check = mkdir -p $(1) && rm -f $(1)/*.log $(1)/*.rpt && pids=""; \
	$(foreach session,$(4),$(call flat_session,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(1),$(2),$(if \
	    $(filter func:%,$(session)),$(3),$(FLAT_SDC_shift)))) \
	statuses=""; for pid in $$pids; do wait $$pid; statuses="$$statuses $$?"; done; set -- $$statuses; status=0; \
	for session in $(subst :,_,$(4)); do \
	    log=$(1)/$$session.log; echo "$$session:"; \
	    grep -E '^(PASS|OPEN|FAIL) |^run time' $$log; \
	    if grep -qE '^flat timing, [^:]*: (PASS|OPEN|FAIL)( |$$)' $$log; then grep -E '^flat timing, ' $$log; \
	    else tail -n 5 $$log; echo "FAIL tile_flat_session_$$session ended without its verdict line (status $$1$$(grep -q '^timeout: sending signal' $$log && \
	        echo ", time-out after $(FLAT_TIMEOUT_S) s"))"; fi; \
	    grep -qE '^flat timing, [^:]*: (PASS|OPEN)( |$$)' $$log && test $$1 -eq 0 || status=1; shift; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat timing of $(subst :,_,$(4)): PASS"; else echo "flat timing of $(subst :,_,$(4)): FAIL"; fi; \
	test $$status -eq 0

.PHONY: checks-final check-flat-timing check-scan-shift-final bad-inputs-final bad-flat-timing-spef bad-flat-timing-latency
checks-final: check-flat-timing check-scan-shift-final check-request-cone
bad-inputs-final: bad-flat-timing-spef bad-flat-timing-latency bad-request-cone
check-flat-timing bad-flat-timing-spef bad-flat-timing-latency: private THREADS = $(FLAT_THREADS)
check-flat-timing bad-flat-timing-spef bad-flat-timing-latency: private PNR := timeout --verbose -k 30 $(FLAT_TIMEOUT_S) $(PNR)

check-flat-timing:
	@$(call flat_timing_check,$(FLAT_BUILD),$(FLAT_LANE_SPEF),$(FLAT_SDC_func),$(FLAT_SESSIONS))

# the clock tree stage orders the chains anew, so they are shifted again through the final netlists
check-scan-shift-final:
	@$(MAKE) --no-print-directory check-scan-shift-lane check-scan-shift-top \
	    SCAN_LANE_NETLIST=$(BUILD)/$(LANE)/6_final.v SCAN_TOP_NETLIST=$(BUILD)/$(TOP)/6_final.v

bad-flat-timing-spef:
	@mkdir -p $(BAD)/flat
	awk -f $(BAD_CASES)/flat_timing_drop_macro_nets.awk $(FLAT_LANE_SPEF) > $(BAD)/flat/wfe_lane_dropped.spef
	@$(call changed,$(FLAT_LANE_SPEF),$(BAD)/flat/wfe_lane_dropped.spef)
	@$(call flat_timing_check,$(BAD)/flat/spef,$(BAD)/flat/wfe_lane_dropped.spef,$(FLAT_SDC_func),func:slow); $(expect_failure)

# a copy of the functional constraints beside the file that they source
bad-flat-timing-latency:
	@mkdir -p $(BAD)/flat
	@cp $(dir $(FLAT_SDC_func))wfe_top_common.sdc $(BAD)/flat/
	sed -f $(BAD_CASES)/flat_timing_lane_latency.sed $(FLAT_SDC_func) > $(BAD)/flat/$(notdir $(FLAT_SDC_func))
	@$(call changed,$(FLAT_SDC_func),$(BAD)/flat/$(notdir $(FLAT_SDC_func)))
	@$(call flat_timing_check,$(BAD)/flat/latency,$(FLAT_LANE_SPEF),$(BAD)/flat/$(notdir $(FLAT_SDC_func)),func:slow); $(expect_failure)

# The fan-out cone of req_ready in the top must end at the output, skid and pulse registers of the request
# port. The synthesized netlist is always read; the placed database (as a DEF and netlist written from it) and the
# final netlist with its DEF give each endpoint's distance from the pin, and are read where present, or wherever
# REQUEST_CONE_REQUIRED names them.
REQUEST_CONE_BUILD = $(CHECK_BUILD)/request_cone
REQUEST_CONE_NETLIST ?= $(BUILD)/$(TOP)/1_synth.v
REQUEST_CONE_PLACED_DB ?= $(BUILD)/$(TOP)/3_4_detail.odb
REQUEST_CONE_FINAL ?= $(BUILD)/$(TOP)/6_final.v
REQUEST_CONE_REVISION ?= $(BUILD)/eco/$(TOP)/6_final.v
REQUEST_CONE_LIBS = $(PNR_LIBS_$(TOP))
REQUEST_CONE_REQUIRED ?=

# $(call request_cone,KEY,NETLIST,DEF,LOG): the shell's status is the check's
request_cone = $(PYTHON) checks/request_cone.py $(2) --liberty $(REQUEST_CONE_LIBS) $(if $(strip $(3)),--def $(strip $(3))) \
	--key $(1) > $(4) 2>&1; status=$$?; grep -E '^(PASS|OPEN|FAIL) |^ +[0-9]+  [^ ]+ \(' $(4) || tail -n 20 $(4); test $$status -eq 0

# $(call request_cone_db,DATABASE,FOLDER): the database's netlist and DEF, as FOLDER/cone.v and FOLDER/cone.def
request_cone_db = mkdir -p $(2) && rm -f $(2)/cone.v $(2)/cone.def && \
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(1) $(2)/cone.def $(2)/cone.v > $(2)/write.tcl && \
	$(call layout,$(2)/write.tcl,$(2)/write.log)

# $(call request_cone_absent,KEY,PART,FILE): a part that is not there fails where it is required
request_cone_absent = if [ -n "$(filter $(2),$(REQUEST_CONE_REQUIRED))" ]; then \
	echo "FAIL $(1) cannot be judged: no $(3)"; status=1; else echo "not checked: no $(3)"; skipped="$$skipped $(2)"; fi

.PHONY: check-request-cone check-request-cone-revision bad-request-cone
check-request-cone bad-request-cone: private THREADS = $(CHECK_THREADS)

# the final build is there when the final aggregate runs, so both layouts are required
checks-final: REQUEST_CONE_REQUIRED = placed final

check-request-cone:
	@mkdir -p $(REQUEST_CONE_BUILD) && status=0 && skipped="" && \
	echo "synthesized netlist:" && { ( $(call request_cone,top_request_cone_synthesized,$(REQUEST_CONE_NETLIST),, \
	    $(REQUEST_CONE_BUILD)/synthesized.log) ) || status=1; } && \
	echo "placed database:" && if [ -e $(REQUEST_CONE_PLACED_DB) ]; then \
	    ( $(call request_cone_db,$(REQUEST_CONE_PLACED_DB),$(REQUEST_CONE_BUILD)/placed) && \
	      $(call request_cone,top_request_cone_placed,$(REQUEST_CONE_BUILD)/placed/cone.v,$(REQUEST_CONE_BUILD)/placed/cone.def, \
	          $(REQUEST_CONE_BUILD)/placed.log) ) || status=1; \
	else $(call request_cone_absent,top_request_cone_placed,placed,$(REQUEST_CONE_PLACED_DB)); fi && \
	echo "final netlist:" && if [ -e $(REQUEST_CONE_FINAL) ]; then \
	    ( $(call request_cone,top_request_cone_final,$(REQUEST_CONE_FINAL),$(basename $(REQUEST_CONE_FINAL)).def, \
	        $(REQUEST_CONE_BUILD)/final.log) ) || status=1; \
	else $(call request_cone_absent,top_request_cone_final,final,$(REQUEST_CONE_FINAL)); fi; \
	if [ $$status -ne 0 ]; then echo "request cone: FAIL"; \
	elif [ -n "$$skipped" ]; then echo "request cone: PASS (not present, not checked:$$skipped)"; \
	else echo "request cone: PASS"; fi; test $$status -eq 0

# the revision moves req_ready's pin, so the distances are taken again on its final netlist
checks-revision: check-request-cone-revision
check-request-cone-revision:
	@mkdir -p $(REQUEST_CONE_BUILD)
	@$(call request_cone,top_request_cone_revision,$(REQUEST_CONE_REVISION),$(basename $(REQUEST_CONE_REVISION)).def, \
	    $(REQUEST_CONE_BUILD)/revision.log)

# The committed case passes as it stands. The case with the slot state or the skid register's clock gate fed from the
# output register's load, the case with a line that is no netlist statement, and the case with a DEF that is not
# there must each fail.
BAD_CONE = $(BAD)/request_cone
bad-request-cone:
	@mkdir -p $(BAD_CONE)
	@echo "committed case:"; $(call request_cone,top_request_cone_case,$(BAD_CASES)/request_cone.v,$(BAD_CASES)/request_cone.def, \
	    $(BAD_CONE)/case.log)
	@for edit in slot_state clock_gate unparsed; do \
	    echo "case, $$edit:"; \
	    sed -f $(BAD_CASES)/request_cone_$$edit.sed $(BAD_CASES)/request_cone.v > $(BAD_CONE)/$$edit.v || exit 1; \
	    $(call changed,$(BAD_CASES)/request_cone.v,$(BAD_CONE)/$$edit.v) || exit 1; \
	    $(call request_cone,top_request_cone_case,$(BAD_CONE)/$$edit.v,$(BAD_CASES)/request_cone.def,$(BAD_CONE)/$$edit.log); \
	    $(expect_failure); \
	done
	@echo "case, no DEF:"; $(call request_cone,top_request_cone_case,$(BAD_CASES)/request_cone.v,$(BAD_CONE)/absent.def, \
	    $(BAD_CONE)/absent.log); $(expect_failure)
