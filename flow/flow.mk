ifndef SYNTH
include tools/tools.mk
endif

# a speed grade (make GRADE=900) sets its own build folder, constraints, synthesis choices and layout settings
ifdef GRADE
include grade/$(GRADE)/grade.mk
endif
GRADE_FILES ?=
GRADE_DESIGNS ?=

BUILD ?= build
THREADS := 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR THREADS

# kit views: LVT is the main flavour, SLVT serves repair; the SRAM views are typical only
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(filter-out %_FAKE.lib,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(1)_$(2)_nldm_*.lib*)))
LVT_SLOW_LIBS := $(call kit_libs,LVT,SS)
SLVT_SLOW_LIBS := $(call kit_libs,SLVT,SS)
LVT_FAST_LIBS := $(call kit_libs,LVT,FF)
SLVT_FAST_LIBS := $(call kit_libs,SLVT,FF)
LVT_TYPICAL_LIBS := $(call kit_libs,LVT,TT)
SLVT_TYPICAL_LIBS := $(call kit_libs,SLVT,TT)
SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram_32x46.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# flops map to DFFHQN, which has a scan twin; scan flops come in after the floorplan
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*
export PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# levels
LANE := wfe_lane
TOP := wfe_top
LANE_RTL := $(wildcard rtl/lane/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/lane/*.sv)) $(wildcard rtl/common/*.sv)
TOP_RTL := $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)) $(LANE_RTL)
LANE_VIEWS := $(BUILD)/$(LANE)/views
LANE_LEF := $(LANE_VIEWS)/$(LANE).lef
LANE_SLOW_LIB := $(LANE_VIEWS)/$(LANE)_slow.lib
LANE_TYPICAL_LIB := $(LANE_VIEWS)/$(LANE)_typical.lib
LANE_FAST_LIB := $(LANE_VIEWS)/$(LANE)_fast.lib
LANE_GDS := $(BUILD)/$(LANE)/6_final.gds

SDC_$(LANE) ?= constraints/wfe_lane.sdc
SDC_$(TOP) ?= constraints/wfe_top.sdc
SDC_FILES_$(LANE) ?= constraints/wfe_lane.sdc constraints/wfe_lane_common.sdc
SDC_FILES_$(TOP) ?= constraints/wfe_top.sdc constraints/wfe_top_common.sdc
# the revision's functional constraints, and the sign-off configurations' names (a grade's carry its suffix)
ECO_SDC ?= eco/constraints/wfe_top.sdc
SHIFT_SDC_TOP ?= constraints/wfe_top_shift.sdc
GRADE_SUFFIX ?=
CONFIG_LANE := $(LANE)$(GRADE_SUFFIX)
CONFIG_TOP := $(TOP)$(GRADE_SUFFIX)
RTL_$(LANE) := $(LANE_RTL)
RTL_$(TOP) := $(TOP_RTL)
BLACKBOXES_$(LANE) :=
BLACKBOXES_$(TOP) := $(LANE)
SYNTH_LIBS_$(LANE) ?= $(LVT_SLOW_LIBS) $(SRAM_LIBS)
SYNTH_LIBS_$(TOP) ?= $(LVT_SLOW_LIBS) $(SRAM_LIBS) $(LANE_SLOW_LIB)
PNR_LIBS_$(LANE) := $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS)
PNR_LIBS_$(TOP) := $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS) $(LANE_SLOW_LIB)
PNR_FAST_LIBS_$(LANE) := $(LVT_FAST_LIBS) $(SLVT_FAST_LIBS) $(SRAM_LIBS)
PNR_FAST_LIBS_$(TOP) := $(LVT_FAST_LIBS) $(SLVT_FAST_LIBS) $(SRAM_LIBS) $(LANE_FAST_LIB)
PNR_LEFS_$(LANE) := $(CELL_LEFS) $(SRAM_LEFS)
PNR_LEFS_$(TOP) := $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)
FOLDER_$(LANE) := lane
FOLDER_$(TOP) := top
# files that a level's settings read
SETTINGS_FILES_$(LANE) :=
SETTINGS_FILES_$(TOP) := flow/top/wfe_top.pins
VIEWS_$(LANE) :=
VIEWS_$(TOP) := $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB)
GDS_$(LANE) := $(CELL_GDS)
GDS_$(TOP) := $(CELL_GDS) $(LANE_GDS)

# a stage is redone when the content of its inputs changes; its key file changes only then
define content_key
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
define synthesis_rule
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/keys/1_synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_SOURCES="$(RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_LEFS="$(TECH_LEF) $(PNR_LEFS_$(1))" SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SDC_DIRS="$(sort $(patsubst %/,%,$(dir $(abspath $(SDC_FILES_$(1))))))" SYNTH_PERIOD_SHARE="$(SYNTH_PERIOD_SHARE)" \
	SYNTH_STAGES=$(BUILD)/$(1)/synth_stages SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	$$(call synthesis,$(BUILD)/$(1)/logs/1_synth.log)
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/1_synth.log || true
$(BUILD)/$(1)/keys/1_synth: $(RTL_$(1)) $(SDC_FILES_$(1)) $(VIEWS_$(1)) tools/synth.tcl $(GRADE_FILES) FORCE
	$$(content_key)
endef

# one layout stage: level, stage, input, script
define layout_rule
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/keys/$(2)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) STAGE=$(2) STAGE_INPUT=$(3) LEVEL_DIR=flow/$(FOLDER_$(1)) SDC=$(SDC_$(1)) GRADE_SETTINGS=$(GRADE_SETTINGS) \
	PNR_LIBS="$(PNR_LIBS_$(1))" PNR_LEFS="$(PNR_LEFS_$(1))" $(if $(filter 4_% 5_% 6_%,$(2)),PNR_FAST_LIBS="$(PNR_FAST_LIBS_$(1))") \
	$(if $(filter 4_% 5_% 6_%,$(filter-out 4_1_%,$(2))),CLOCK_TREE_BUILT=1) \
	$$(call layout,$(4),$(BUILD)/$(1)/logs/$(2).log)
$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
$(BUILD)/$(1)/keys/$(2): $(patsubst %.odb,%.def,$(3)) $(4) flow/common/setup.tcl flow/$(FOLDER_$(1))/settings.tcl $(SETTINGS_FILES_$(1)) tools/layout_options.tcl $(SDC_FILES_$(1)) $(VIEWS_$(1)) $(GRADE_FILES) FORCE
	$$(content_key)
endef

# stage, script; each stage reads the one before
STAGES := \
    2_1_floorplan:LEVEL/floorplan.tcl \
    2_2_scan:common/scan_swap.tcl \
    2_3_macros:LEVEL/macros.tcl \
    2_4_pins:LEVEL/pins.tcl \
    2_5_taps:common/taps.tcl \
    2_6_grid:LEVEL/grid.tcl \
    3_1_global:common/global_place.tcl \
    3_2_stitch:common/scan_stitch.tcl \
    3_3_repair:common/repair.tcl \
    3_4_detail:common/detail_place.tcl \
    4_1_clock:common/clock_tree.tcl \
    4_2_repair:common/clock_repair.tcl \
    5_1_groute:common/global_route.tcl \
    5_2_route:common/detail_route.tcl \
    5_3_fill:common/fill.tcl \
    6_final:common/final.tcl
stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = flow/$(subst LEVEL,$(FOLDER_$(2)),$(word 2,$(subst :, ,$(1))))

define level_rules
$(eval $(call synthesis_rule,$(1)))
$(eval previous := $(BUILD)/$(1)/1_synth.v)
$(foreach entry,$(STAGES),\
    $(eval $(call layout_rule,$(1),$(call stage_name,$(entry)),$(previous),$(call stage_script,$(entry),$(1))))\
    $(eval previous := $(BUILD)/$(1)/$(call stage_name,$(entry)).odb))
endef
$(eval $(call level_rules,$(LANE)))
$(eval $(call level_rules,$(TOP)))
$(foreach level,$(LANE) $(TOP),$(foreach stage,3_4_detail 4_1_clock 4_2_repair 5_1_groute 6_final,$(eval $(BUILD)/$(level)/keys/$(stage): flow/common/reports.tcl)))
$(foreach level,$(LANE) $(TOP),$(eval $(BUILD)/$(level)/keys/4_1_clock: flow/common/scan_reorder.tcl))
$(foreach level,$(LANE) $(TOP),$(eval $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef: $(BUILD)/$(level)/6_final.odb ;))

# the final layout streamed with the kit's cells, and at the top the lane's own stream
define gds_rule
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/keys/6_final_gds
	GDS_TOP=$(1) GDS_DEF=$(BUILD)/$(1)/6_final.def GDS_OUT=$(BUILD)/$(1)/6_final.gds \
	GDS_LEFS="$(TECH_LEF) $(PNR_LEFS_$(1))" GDS_FILES="$(GDS_$(1))" GDS_LAYER_MAP=$(LAYER_MAP) \
	klayout -zz -r flow/common/gds.py > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/6_final_gds.log; exit 1; }
$(BUILD)/$(1)/keys/6_final_gds: $(BUILD)/$(1)/6_final.def $(GDS_$(1)) flow/common/gds.py FORCE
	$$(content_key)
endef
$(eval $(call gds_rule,$(LANE)))
$(eval $(call gds_rule,$(TOP)))

# the lane's views for the top, from its routed database and parasitics, one corner a session
VIEW_LIBS_slow := $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS)
VIEW_LIBS_typical := $(LVT_TYPICAL_LIBS) $(SLVT_TYPICAL_LIBS) $(SRAM_LIBS)
VIEW_LIBS_fast := $(LVT_FAST_LIBS) $(SLVT_FAST_LIBS) $(SRAM_LIBS)
view = LEVEL=$(LANE) STAGE=views_$(1) STAGE_INPUT=$(BUILD)/$(LANE)/6_final.odb LEVEL_DIR=flow/lane SDC=$(SDC_$(LANE)) GRADE_SETTINGS=$(GRADE_SETTINGS) \
	PNR_LIBS="$(VIEW_LIBS_$(1))" PNR_LEFS="$(PNR_LEFS_$(LANE))" CLOCK_TREE_BUILT=1 TIMING_VIEW=1 \
	VIEW_CORNER=$(1) VIEW_FOLDER=$(LANE_VIEWS) VIEW_SPEF=$(BUILD)/$(LANE)/6_final.spef \
	$(call layout,flow/lane/views.tcl,$(BUILD)/$(LANE)/logs/views_$(1).log)
$(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYPICAL_LIB) $(LANE_FAST_LIB) &: $(BUILD)/$(LANE)/keys/views
	@mkdir -p $(LANE_VIEWS)
	$(call view,slow)
	$(call view,typical)
	$(call view,fast)
$(BUILD)/$(LANE)/keys/views: $(BUILD)/$(LANE)/6_final.def $(BUILD)/$(LANE)/6_final.spef flow/lane/views.tcl flow/common/setup.tcl flow/lane/settings.tcl tools/layout_options.tcl $(SDC_FILES_$(LANE)) $(GRADE_FILES) FORCE
	$(content_key)

# pictures of a stage, drawn by OpenROAD from the DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(wildcard $(LANE_LEF))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $@.log 2>&1

# small pictures of the final layouts, copied into runs/ by make records
PICTURES = $(BUILD)/pictures
RUN_PICTURES := $(PICTURES)/wfe_lane_layout.png $(PICTURES)/wfe_top_layout.png
$(PICTURES)/%_layout.png: $(BUILD)/%/6_final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=480 PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(wildcard $(LANE_LEF))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/run_picture.log 2>&1

.PHONY: run-pictures
run-pictures: $(RUN_PICTURES)

.PHONY: lane-synth lane-floorplan lane-place lane-clock lane-route lane-gds lane-views lane-pictures
.PHONY: top-synth top-floorplan top-place top-clock top-route top-gds top-pictures
lane-synth: $(BUILD)/$(LANE)/1_synth.v
lane-floorplan: $(BUILD)/$(LANE)/2_6_grid.odb
lane-place: $(BUILD)/$(LANE)/3_4_detail.odb
lane-clock: $(BUILD)/$(LANE)/4_2_repair.odb
lane-route: $(BUILD)/$(LANE)/6_final.odb
lane-gds: $(LANE_GDS)
lane-views: $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYPICAL_LIB) $(LANE_FAST_LIB)
lane-pictures: $(BUILD)/$(LANE)/2_6_grid.png $(BUILD)/$(LANE)/3_4_detail.png $(BUILD)/$(LANE)/5_1_groute.png $(BUILD)/$(LANE)/6_final.png
top-synth: $(BUILD)/$(TOP)/1_synth.v
top-floorplan: $(BUILD)/$(TOP)/2_6_grid.odb
top-place: $(BUILD)/$(TOP)/3_4_detail.odb
top-clock: $(BUILD)/$(TOP)/4_2_repair.odb
top-route: $(BUILD)/$(TOP)/6_final.odb
top-gds: $(BUILD)/$(TOP)/6_final.gds
top-pictures: $(BUILD)/$(TOP)/2_6_grid.png $(BUILD)/$(TOP)/3_4_detail.png $(BUILD)/$(TOP)/5_1_groute.png $(BUILD)/$(TOP)/6_final.png

# equivalence of the synthesized lane with its RTL, in the real folder behind the build link
LANE_EQUIV := $(realpath $(BUILD))/$(LANE)/equivalence
.PHONY: lane-equivalence
lane-equivalence: $(BUILD)/$(LANE)/1_synth.v
	$(call equivalence,$(LANE_EQUIV),$(LANE),$(realpath $<),$(realpath $(BUILD)/$(LANE)/synth_stages),$(LANE_RTL),$(LVT_SLOW_LIBS) $(SRAM_LIBS))

# and of the placed lane, with its chains idle and the scan outputs left out
.PHONY: lane-place-equivalence
lane-place-equivalence: $(BUILD)/$(LANE)/3_4_detail.odb
	$(call equivalence,$(LANE_EQUIV)_placed,$(LANE),$(realpath $(BUILD)/$(LANE)/3_4_detail_equivalence.v),$(realpath $(BUILD)/$(LANE)/synth_stages),$(LANE_RTL),$(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS),scan_en: 0,scan_out)
