# the revision: a scripted change on a copy of the frozen routed base top; the lane's revision is the base lane
ECO_BUILD = $(BUILD)/eco
ECO_TOP = $(ECO_BUILD)/$(TOP)
ECO_SDC_FILES = $(sort $(ECO_SDC) eco/constraints/wfe_top.sdc constraints/wfe_top_common.sdc)

# $(call eco_stage,STAGE,INPUT,SCRIPT)
eco_stage = LEVEL=$(TOP) STAGE=$(1) STAGE_INPUT=$(2) LEVEL_DIR=flow/top SDC=$(ECO_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) \
	PNR_LIBS="$(PNR_LIBS_$(TOP))" PNR_FAST_LIBS="$(PNR_FAST_LIBS_$(TOP))" PNR_LEFS="$(PNR_LEFS_$(TOP))" CLOCK_TREE_BUILT=1 \
	ECO_FOLDER=$(ECO_TOP) ECO_BASE_SPEF=$(BUILD)/$(TOP)/6_final.spef \
	$(call layout,$(3),$(ECO_TOP)/logs/$(1).log)

# pins and port buffers moved, touched nets routed globally
$(ECO_TOP)/7_1_eco.odb: $(ECO_TOP)/keys/7_1_eco
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(call eco_stage,7_1_eco,$(BUILD)/$(TOP)/6_final.odb,eco/top.tcl)
$(ECO_TOP)/keys/7_1_eco: $(BUILD)/$(TOP)/6_final.def $(BUILD)/$(TOP)/6_final.spef eco/top.tcl eco/settings.tcl \
	flow/common/setup.tcl flow/common/reports.tcl flow/top/settings.tcl tools/layout_options.tcl $(ECO_SDC_FILES) $(VIEWS_$(TOP)) $(GRADE_FILES) FORCE
	$(content_key)

# detailed routing, fill and the final database, by the base flow's own stage scripts
define eco_flow_stage
$(ECO_TOP)/$(1).odb: $(ECO_TOP)/keys/$(1)
	$$(call eco_stage,$(1),$(ECO_TOP)/$(2).odb,$(3))
$(ECO_TOP)/keys/$(1): $(ECO_TOP)/$(2).odb $(3) flow/common/setup.tcl flow/common/reports.tcl flow/top/settings.tcl \
	tools/layout_options.tcl $(ECO_SDC_FILES) $(VIEWS_$(TOP)) $(GRADE_FILES) FORCE
	$$(content_key)
endef
$(eval $(call eco_flow_stage,7_2_route,7_1_eco,flow/common/detail_route.tcl))
$(eval $(call eco_flow_stage,7_3_fill,7_2_route,flow/common/fill.tcl))
$(eval $(call eco_flow_stage,6_final,7_3_fill,flow/common/final.tcl))
$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/6_final.odb ;

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/keys/6_final_gds
	GDS_TOP=$(TOP) GDS_DEF=$(ECO_TOP)/6_final.def GDS_OUT=$@ \
	GDS_LEFS="$(TECH_LEF) $(PNR_LEFS_$(TOP))" GDS_FILES="$(GDS_$(TOP))" GDS_LAYER_MAP=$(LAYER_MAP) \
	klayout -zz -r flow/common/gds.py > $(ECO_TOP)/logs/6_final_gds.log 2>&1 || { tail -n 40 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
$(ECO_TOP)/keys/6_final_gds: $(ECO_TOP)/6_final.def $(GDS_$(TOP)) flow/common/gds.py FORCE
	$(content_key)

.PHONY: eco-top eco-top-eco
eco-top: $(ECO_TOP)/6_final.gds
eco-top-eco: $(ECO_TOP)/7_1_eco.odb

# where the request port buffers stand and how the request ports time, one corner a session
REQUEST_REPORT_DB ?= $(ECO_TOP)/6_final.odb
REQUEST_REPORT_FOLDER ?= $(ECO_TOP)/reports
request_report = REPORT_CORNER=$(1) REPORT_INPUT=$(REQUEST_REPORT_DB) REPORT_SPEF=$(dir $(REQUEST_REPORT_DB))6_final.spef \
	REPORT_SDC=$(ECO_SDC) REPORT_LIBS="$(REVISION_LIBS_TOP_$(1))" \
	$(call layout,eco/request_report.tcl,$(REQUEST_REPORT_FOLDER)/request_$(1).rpt) && grep '^request report' $(REQUEST_REPORT_FOLDER)/request_$(1).rpt
.PHONY: eco-request-report
eco-request-report: private THREADS = $(CHECK_THREADS)
eco-request-report:
	@mkdir -p $(REQUEST_REPORT_FOLDER)
	@$(call request_report,slow)
	@$(call request_report,fast)

# the lane needs no change: its revision is a copy of the base, signed off under the revision's configuration
ECO_LANE = $(ECO_BUILD)/$(LANE)
ECO_LANE_FILES = $(addprefix $(ECO_LANE)/6_final.,odb def v spef gds)
$(ECO_LANE)/6_final.%: $(BUILD)/$(LANE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-lane eco
eco-lane: $(ECO_LANE_FILES)
eco: eco-lane eco-top

# a small picture of the revised top
$(PICTURES)/wfe_top_eco_layout.png: $(ECO_TOP)/6_final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=480 PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_TOP)/run_picture.log 2>&1

# the revision's limits: the locked ones with its two port budgets, which must both change
ECO_LIMITS = $(ECO_BUILD)/$(CONFIG_TOP)_eco.limits.toml
$(ECO_LIMITS): signoff/$(CONFIG_TOP).limits.toml eco/limits.sed
	@mkdir -p $(@D)
	sed -f eco/limits.sed $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 3 || { echo "eco/limits.sed did not change both budgets of $<"; rm -f $@.new; exit 1; }
	mv -f $@.new $@
eco: $(ECO_LIMITS)
