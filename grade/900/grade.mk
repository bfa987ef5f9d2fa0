# The 900 MHz grade of the tile (1111 ps at SS, 0.63 V, 100 C): the release's flow and scripts, with this layer of
# settings over them, in a build folder of its own. `make signoff-900` runs it whole; `make GRADE=900 TARGET` runs
# any of the release's targets on the grade. The outlines, macro places, pins and clock structure are the release's.
BUILD ?= build/900
GRADE_SUFFIX := _900
GRADE_FILES := grade/900/grade.mk grade/900/settings.tcl grade/900/pins/wfe_lane.pins

# constraints: the release's functional ones with the core clock at 1111 ps, and the top's shift mode with its crossings
# bounded by that period; the lane's shift mode is unchanged
SDC_wfe_lane := grade/900/constraints/wfe_lane.sdc
SDC_FILES_wfe_lane := grade/900/constraints/wfe_lane.sdc constraints/wfe_lane.sdc constraints/wfe_lane_common.sdc
SDC_wfe_top := grade/900/constraints/wfe_top.sdc
SDC_FILES_wfe_top := grade/900/constraints/wfe_top.sdc constraints/wfe_top.sdc constraints/wfe_top_common.sdc
ECO_SDC := grade/900/eco/wfe_top.sdc
SHIFT_SDC_TOP := grade/900/constraints/wfe_top_shift.sdc

# synthesis: both flavours, so that the late cones are built in SLVT from the start and the rest in LVT, and an aim of
# 90% of the period, which builds the long sums with a parallel carry where the estimate has less than 111 ps spare
# (the lane's distance adders were ripple chains of 16 full adders at 1250 ps)
SYNTH_LIBS_wfe_lane = $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS)
SYNTH_LIBS_wfe_top = $(LVT_SLOW_LIBS) $(SLVT_SLOW_LIBS) $(SRAM_LIBS) $(LANE_SLOW_LIB)
SYNTH_PERIOD_SHARE := 0.9

# placement, clock tree, repair and routing: grade/900/settings.tcl, read after each level's own settings
GRADE_SETTINGS := grade/900/settings.tcl

# the sign-off's design files: the release's, with the core clock's period and target at 1.111 ns and the grade's
# functional constraints
GRADE_PERIOD_NS := 1.111
GRADE_DESIGNS := $(BUILD)/designs/wfe_lane.json $(BUILD)/designs/design.json
$(BUILD)/designs/wfe_lane.json: designs/wfe_lane.json grade/period.py
	@mkdir -p $(@D)
	python3 grade/period.py $< clk $(GRADE_PERIOD_NS) $(SDC_wfe_lane) $@
$(BUILD)/designs/design.json: design.json grade/period.py
	@mkdir -p $(@D)
	python3 grade/period.py $< clk $(GRADE_PERIOD_NS) $(SDC_wfe_top) $@
