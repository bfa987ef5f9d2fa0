# Release 1.4: the request port's skid slice, made as an ECO on release 1.3's routed base top (plan, Release 1.4
# change). The pre-ECO top is release 1.3's, built by the flow in $(BUILD)/$(TOP) from release 1.3's RTL (taken
# from its commit, flow/flow.mk); the ECO'd base top is built here in $(SKID_TOP), and the revision is made from it
# by the revision's own script (eco/eco.mk). The lanes do not change.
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
