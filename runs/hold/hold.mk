# readings of a finished build for the hold records; each session reads the build's databases and writes
# only under HOLD_OUT, so that BUILD can point at a kept release
#   make -f runs/hold/hold.mk BUILD=<build> HOLD_OUT=<folder> THREADS=4 top-hold-classes lane-hold-margin
include flow/flow.mk

PYTHON ?= python3
HOLD_OUT ?= $(BUILD)/hold
HOLD_SIGNOFF ?= $(BUILD)/signoff

# one timing session on a stage database of a level, after its clock tree
# $(call reading,LEVEL,STAGE,SCRIPT,LOG)
reading = LEVEL=$(1) STAGE=reading STAGE_INPUT=$(BUILD)/$(1)/$(2).odb LEVEL_DIR=flow/$(FOLDER_$(1)) SDC=$(SDC_$(1)) \
	PNR_LIBS="$(PNR_LIBS_$(1))" PNR_LEFS="$(PNR_LEFS_$(1))" PNR_FAST_LIBS="$(PNR_FAST_LIBS_$(1))" CLOCK_TREE_BUILT=1 \
	$(call layout,$(3),$(4))

.PHONY: top-hold-classes lane-hold-margin
top-hold-classes:
	@mkdir -p $(HOLD_OUT)
	ENDPOINTS_OUT=$(HOLD_OUT)/top_endpoints.tsv LEAVES_OUT=$(HOLD_OUT)/top_leaves.tsv \
	$(call reading,$(TOP),4_1_clock,runs/hold/endpoints.tcl,$(HOLD_OUT)/top_endpoints.log)
	BUFFERS_OUT=$(HOLD_OUT)/top_buffers_4_2_repair.tsv \
	$(call reading,$(TOP),4_2_repair,runs/hold/buffer_paths.tcl,$(HOLD_OUT)/top_buffers_4_2_repair.log)
	BUFFERS_OUT=$(HOLD_OUT)/top_buffers_5_1_groute.tsv \
	$(call reading,$(TOP),5_1_groute,runs/hold/buffer_paths.tcl,$(HOLD_OUT)/top_buffers_5_1_groute.log)
	$(PYTHON) runs/hold/top_classes.py $(HOLD_OUT) > $(HOLD_OUT)/top_classes.rst
	cat $(HOLD_OUT)/top_classes.rst

# the sign-off's worst fast-corner hold ends of the function mode, timed again at global route, with the flow's
# extraction and with the sign-off's
LANE_SIGNOFF_TIMING := $(HOLD_SIGNOFF)/$(LANE)/timing/func/FF/sta.tsv
LANE_SIGNOFF_SPEF := $(HOLD_SIGNOFF)/$(LANE)/parasitics/FF.spef
lane-hold-margin:
	@mkdir -p $(HOLD_OUT)
	$(PYTHON) runs/hold/lane_margin.py endpoints $(LANE_SIGNOFF_TIMING) 10 > $(HOLD_OUT)/lane_endpoints.tsv
	ENDPOINTS=$(HOLD_OUT)/lane_endpoints.tsv PARASITICS=global_routing PATHS_OUT=$(HOLD_OUT)/lane_paths_global_route.rpt \
	$(call reading,$(LANE),5_1_groute,runs/hold/hold_paths.tcl,$(HOLD_OUT)/lane_paths_global_route.log)
	ENDPOINTS=$(HOLD_OUT)/lane_endpoints.tsv PARASITICS=$(BUILD)/$(LANE)/6_final.spef PATHS_OUT=$(HOLD_OUT)/lane_paths_final.rpt \
	$(call reading,$(LANE),6_final,runs/hold/hold_paths.tcl,$(HOLD_OUT)/lane_paths_final.log)
	ENDPOINTS=$(HOLD_OUT)/lane_endpoints.tsv PARASITICS=$(LANE_SIGNOFF_SPEF) PATHS_OUT=$(HOLD_OUT)/lane_paths_signoff.rpt \
	$(call reading,$(LANE),6_final,runs/hold/hold_paths.tcl,$(HOLD_OUT)/lane_paths_signoff.log)
	$(PYTHON) runs/hold/lane_margin.py table $(HOLD_OUT) > $(HOLD_OUT)/lane_margin.rst
	$(PYTHON) runs/hold/lane_margin.py spef $(BUILD)/$(LANE)/6_final.spef $(LANE_SIGNOFF_SPEF) >> $(HOLD_OUT)/lane_margin.rst
	cat $(HOLD_OUT)/lane_margin.rst
