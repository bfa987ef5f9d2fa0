# Release 1.4: the request port's skid slice, made as an ECO on release 1.3's routed base top. The Makefile no longer
# includes this file, since later releases build the top from the RTL, which holds the skid register. It ran at
# commit 5ed3f9a, where flow/flow.mk built the pre-ECO top from release 1.3's RTL; `git checkout 5ed3f9a` rebuilds it.
SKID_TOP = $(BUILD)/skid/$(TOP)
SKID_PATCH = eco/skid/request_skid.eco
SKID_LIBERTY = $(PNR_LIBS_$(TOP))

# the patch on release 1.3's synthesized netlist: the configurations' synthesized netlist
$(SKID_TOP)/1_synth.v: $(SKID_TOP)/keys/1_synth
	@mkdir -p $(SKID_TOP)/reports
	$(PYTHON) eco/skid/patch.py $(SKID_PATCH) $(BUILD)/$(TOP)/1_synth.v --liberty $(SKID_LIBERTY) \
	    --netlist-out $@ --report $(SKID_TOP)/reports/1_synth.patch.rpt
$(SKID_TOP)/keys/1_synth: $(BUILD)/$(TOP)/1_synth.v $(SKID_PATCH) eco/skid/patch.py $(SKID_LIBERTY) FORCE
	$(content_key)

# the same patch as edits of the routed database, in the database's own names
$(SKID_TOP)/8_1_edits.tcl: $(SKID_TOP)/keys/8_1_edits
	@mkdir -p $(SKID_TOP)/reports
	$(PYTHON) eco/skid/patch.py $(SKID_PATCH) $(BUILD)/$(TOP)/6_final.v --liberty $(SKID_LIBERTY) --scan-twins \
	    --tcl-out $@ --report $(SKID_TOP)/reports/8_1_edits.patch.rpt
$(SKID_TOP)/keys/8_1_edits: $(BUILD)/$(TOP)/6_final.v $(SKID_PATCH) eco/skid/patch.py $(SKID_LIBERTY) FORCE
	$(content_key)

# $(call skid_stage,STAGE,INPUT,SCRIPT,ENVIRONMENT)
skid_stage = $(4) LEVEL=$(TOP) STAGE=$(1) STAGE_INPUT=$(2) LEVEL_DIR=flow/top SDC=$(SDC_$(TOP)) GRADE_SETTINGS=$(GRADE_SETTINGS) \
	PNR_LIBS="$(PNR_LIBS_$(TOP))" PNR_FAST_LIBS="$(PNR_FAST_LIBS_$(TOP))" PNR_LEFS="$(PNR_LEFS_$(TOP))" CLOCK_TREE_BUILT=1 \
	ECO_FOLDER=$(SKID_TOP) $(call layout,$(3),$(SKID_TOP)/logs/$(1).log)

# edits, placement, clock allotment, scan, the placed database (8_2_place), repair and incremental global routing
$(SKID_TOP)/8_3_repair.odb $(SKID_TOP)/8_2_place.odb &: $(SKID_TOP)/keys/8_3_repair
	@mkdir -p $(SKID_TOP)/logs $(SKID_TOP)/reports
	$(call skid_stage,8_3_repair,$(BUILD)/$(TOP)/6_final.odb,eco/skid/skid.tcl,ECO_EDITS=$(SKID_TOP)/8_1_edits.tcl ECO_PLACED=$(SKID_TOP)/8_2_place.odb)
$(SKID_TOP)/keys/8_3_repair: $(BUILD)/$(TOP)/6_final.def $(SKID_TOP)/8_1_edits.tcl eco/skid/skid.tcl eco/skid/settings.tcl \
	flow/common/setup.tcl flow/common/reports.tcl flow/top/settings.tcl tools/layout_options.tcl $(SDC_FILES_$(TOP)) $(VIEWS_$(TOP)) $(GRADE_FILES) FORCE
	$(content_key)

# detailed routing, fill and the final database, by the base flow's own stage scripts
define skid_flow_stage
$(SKID_TOP)/$(1).odb: $(SKID_TOP)/keys/$(1)
	$$(call skid_stage,$(1),$(SKID_TOP)/$(2).odb,$(3))
$(SKID_TOP)/keys/$(1): $(SKID_TOP)/$(2).odb $(3) flow/common/setup.tcl flow/common/reports.tcl flow/top/settings.tcl \
	tools/layout_options.tcl $(SDC_FILES_$(TOP)) $(VIEWS_$(TOP)) $(GRADE_FILES) FORCE
	$$(content_key)
endef
$(eval $(call skid_flow_stage,8_4_route,8_3_repair,flow/common/detail_route.tcl))
$(eval $(call skid_flow_stage,8_5_fill,8_4_route,flow/common/fill.tcl))
$(eval $(call skid_flow_stage,6_final,8_5_fill,flow/common/final.tcl))
$(SKID_TOP)/6_final.def $(SKID_TOP)/6_final.v $(SKID_TOP)/6_final.spef: $(SKID_TOP)/6_final.odb ;

$(SKID_TOP)/6_final.gds: $(SKID_TOP)/keys/6_final_gds
	GDS_TOP=$(TOP) GDS_DEF=$(SKID_TOP)/6_final.def GDS_OUT=$@ \
	GDS_LEFS="$(TECH_LEF) $(PNR_LEFS_$(TOP))" GDS_FILES="$(GDS_$(TOP))" GDS_LAYER_MAP=$(LAYER_MAP) \
	klayout -zz -r flow/common/gds.py > $(SKID_TOP)/logs/6_final_gds.log 2>&1 || { tail -n 40 $(SKID_TOP)/logs/6_final_gds.log; exit 1; }
$(SKID_TOP)/keys/6_final_gds: $(SKID_TOP)/6_final.def $(GDS_$(TOP)) flow/common/gds.py FORCE
	$(content_key)

# the picture of the ECO'd base top is the top's picture of the release
$(PICTURES)/wfe_top_layout.png: $(SKID_TOP)/6_final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=480 PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SKID_TOP)/run_picture.log 2>&1

.PHONY: skid-synth skid-place skid-top
skid-synth: $(SKID_TOP)/1_synth.v
skid-place: $(SKID_TOP)/8_2_place.odb
skid-top: $(SKID_TOP)/6_final.gds $(SKID_TOP)/1_synth.v

# the patched synthesized netlist against the new RTL, in the real folder behind the build link
.PHONY: skid-equivalence
skid-equivalence: $(SKID_TOP)/1_synth.v
	$(call equivalence,$(realpath $(BUILD))/skid/$(TOP)/equivalence,$(TOP),$(realpath $<),$(realpath $(BUILD)/$(TOP)/synth_stages),$(TOP_RTL),$(abspath $(SYNTH_LIBS_$(TOP))))

# the patch refused on a bad input: a new cell named as its own net
.PHONY: bad-skid-patch
bad-skid-patch: $(BUILD)/$(TOP)/1_synth.v
	@mkdir -p $(BAD)/skid
	@$(PYTHON) eco/skid/patch.py tests/cases/eco/skid_name_clash.eco $< --liberty $(SKID_LIBERTY) \
	    --netlist-out $(BAD)/skid/name_clash.v > $(BAD)/skid/name_clash.log 2>&1; $(expect_failure)
	@tail -n 1 $(BAD)/skid/name_clash.log

# what CI can check of the ECO without a routed base: the patch, its proof, req_ready's cone in the patched
# synthesized netlist (and release 1.3's failing it), and the patch refusing a bad input
.PHONY: skid-ci
skid-ci: $(SKID_TOP)/1_synth.v
	$(MAKE) --no-print-directory skid-equivalence check-request-cone bad-request-cone bad-skid-patch

# how the request ports time on release 1.3's top and on the ECO'd top, under the base's constraints, one corner
# a session
.PHONY: skid-request-report
skid-request-report:
	@$(MAKE) --no-print-directory eco-request-report REQUEST_REPORT_DB=$(BUILD)/$(TOP)/6_final.odb \
	    REQUEST_REPORT_FOLDER=$(SKID_TOP)/reports/release-1.3 ECO_SDC=$(SDC_$(TOP))
	@$(MAKE) --no-print-directory eco-request-report REQUEST_REPORT_DB=$(SKID_TOP)/6_final.odb \
	    REQUEST_REPORT_FOLDER=$(SKID_TOP)/reports ECO_SDC=$(SDC_$(TOP))

# the ECO's own clock check (checks/revision.mk has the macros)
# Clock arrivals of the skid ECO's top against release 1.3's routed top: every existing flop within 5 ps, the skid
# register's flops named with their arrivals, and skew and insertion of the top's own flops. Before routing the
# placed database has no SPEF, so both sides take parasitics estimated from placement; the final variant reads each
# side's own SPEF.
ECO_CLOCKS_BUILD = $(REVISION_BUILD)/eco_clocks
ECO_CLOCKS_BASE_DB ?= $(BUILD)/$(TOP)/6_final.odb
ECO_CLOCKS_PLACED_DB ?= $(BUILD)/skid/$(TOP)/8_2_place.odb
ECO_CLOCKS_FINAL_DB ?= $(BUILD)/skid/$(TOP)/6_final.odb
ECO_CLOCKS_NEW_SINKS ?= u_req.skid_*
# the two pulse registers move into the request region with the ECO, so their own arrivals are listed, not judged
ECO_CLOCKS_MOVED_SINKS ?= u_req.fetch_pulse* u_req.group_pulse*
ECO_CLOCKS_SDC ?= $(SDC_$(TOP))

.PHONY: check-eco-clocks check-eco-clocks-final
checks-final: check-eco-clocks check-eco-clocks-final
check-eco-clocks check-eco-clocks-final: private THREADS = $(CHECK_THREADS)

check-eco-clocks:
	@$(call eco_clocks,$(ECO_CLOCKS_BUILD)/placed,$(ECO_CLOCKS_PLACED_DB),placement,,,eco,$(ECO_CLOCKS_NEW_SINKS))

check-eco-clocks-final:
	@$(call eco_clocks,$(ECO_CLOCKS_BUILD)/final,$(ECO_CLOCKS_FINAL_DB),spef,$(dir $(ECO_CLOCKS_BASE_DB))6_final.spef,\
	    $(dir $(ECO_CLOCKS_FINAL_DB))6_final.spef,eco,$(ECO_CLOCKS_NEW_SINKS))

# a stand-in of the placed ECO database, made from the base by a committed case, for use before the ECO exists
ECO_CLOCKS_STAND_IN = $(ECO_CLOCKS_BUILD)/stand_in
.PHONY: check-eco-clocks-stand-in
check-eco-clocks-stand-in: private THREADS = $(CHECK_THREADS)
check-eco-clocks-stand-in:
	@mkdir -p $(ECO_CLOCKS_STAND_IN)
	@STAND_IN_INPUT=$(ECO_CLOCKS_BASE_DB) STAND_IN_OUTPUT=$(ECO_CLOCKS_STAND_IN)/8_2_place.odb \
	$(call layout,$(BAD_CASES)/eco_clocks_stand_in.tcl,$(ECO_CLOCKS_STAND_IN)/stand_in.log)
	@grep '^stand-in' $(ECO_CLOCKS_STAND_IN)/stand_in.log
	@$(call eco_clocks,$(ECO_CLOCKS_STAND_IN)/clocks,$(ECO_CLOCKS_STAND_IN)/8_2_place.odb,placement,,,eco,$(ECO_CLOCKS_NEW_SINKS))

# The placed ECO database with its busiest leaf clock buffer two sizes down fails the arrivals. The functional
# constraints with an ideal latency of 700 ps added at the output register's valid bit, read on both sides, leave
# the arrivals equal and must fail skew and insertion at both corners.
ECO_CLOCKS_BAD = $(BAD_REVISION)/eco_clocks
.PHONY: bad-eco-clocks
bad-inputs-final: bad-eco-clocks
bad-eco-clocks: private THREADS = $(CHECK_THREADS)
bad-eco-clocks:
	@$(call revision_fault,revision_clock_buffer.tcl,$(ECO_CLOCKS_PLACED_DB),$(ECO_CLOCKS_BAD)/placed)
	@$(call eco_clocks,$(ECO_CLOCKS_BAD)/buffer,$(ECO_CLOCKS_BAD)/placed/6_final.odb,placement,,,eco,$(ECO_CLOCKS_NEW_SINKS)); \
	$(expect_failure)
	@mkdir -p $(ECO_CLOCKS_BAD)/sdc && echo "source $(abspath $(ECO_CLOCKS_SDC))" > $(ECO_CLOCKS_BAD)/sdc/functional.sdc
	sed -f $(BAD_CASES)/eco_clocks_latency.sed $(ECO_CLOCKS_BAD)/sdc/functional.sdc > $(ECO_CLOCKS_BAD)/sdc/latency.sdc
	@$(call changed,$(ECO_CLOCKS_BAD)/sdc/functional.sdc,$(ECO_CLOCKS_BAD)/sdc/latency.sdc)
	@$(call eco_clocks,$(ECO_CLOCKS_BAD)/latency,$(ECO_CLOCKS_PLACED_DB),placement,,,eco,$(ECO_CLOCKS_NEW_SINKS),\
	    $(ECO_CLOCKS_BAD)/sdc/latency.sdc); $(expect_failure)
	@for item in skew_slow insertion_slow skew_fast insertion_fast; do \
	    grep -q "^FAIL top_eco_$$item " $(ECO_CLOCKS_BAD)/latency/top_*.log || { echo "top_eco_$$item did not fail"; exit 1; }; \
	done; echo "skew and insertion failed at both corners"
