# readings for the record of the 900 MHz grade: the routed levels of a finished build timed under the grade's
# functional constraints, one corner a session; they read the build and write only under GRADE_OUT
#   make -f runs/grade/grade.mk BUILD=<build> GRADE_OUT=<folder> THREADS=4 grade-retime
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
