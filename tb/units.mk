ifndef SYNTH
include tools/tools.mk
endif
BUILD ?= build

# the tile bench's hit_follow run on the tree's RTL (8 opening-test units) and on a copy with OTU_COUNT at 4
UNITS_OUT ?= $(BUILD)/units-4
UNITS_RUN = +test=hit_follow
UNITS_PACKAGE = rtl/lane/lane_pkg.sv

# $(call units_outcome,UNITS,LOG,STATUS): the run's figures, and its status. It passes with exit status 0, one
# BENCH PASS line, no BENCH FAIL line and the response figure; any other log fails, and one without a BENCH FAIL
# line is said to have no verdict.
units_outcome = grep '^FIGURE' $(2) | sed 's/^/$(1) units: /'; \
	passes=$$(grep -c '^BENCH PASS' $(2)); fails=$$(grep -c '^BENCH FAIL' $(2)); \
	if [ $(3) -eq 0 ] && [ $$passes -eq 1 ] && [ $$fails -eq 0 ] && grep -q '^FIGURE follow_flit_to_il_cycles ' $(2); then \
	  true; \
	elif [ $$passes -eq 0 ] && [ $$fails -gt 0 ]; then \
	  grep '^BENCH FAIL' $(2) | sed 's/^/$(1) units: /'; false; \
	else \
	  echo "$(1) units: no verdict (exit status $(3), $$passes BENCH PASS and $$fails BENCH FAIL lines), see $(2)"; false; \
	fi

.PHONY: bench-units-4
bench-units-4:
	@rm -rf $(UNITS_OUT) && mkdir -p $(UNITS_OUT)
	@cp -r rtl $(UNITS_OUT)/rtl
	@sed 's/^\([[:space:]]*localparam int OTU_COUNT[[:space:]]*=[[:space:]]*\)[0-9][0-9]*;/\14;/' $(UNITS_PACKAGE) \
	    > $(UNITS_OUT)/$(UNITS_PACKAGE)
	@removed=$$(diff $(UNITS_PACKAGE) $(UNITS_OUT)/$(UNITS_PACKAGE) | grep -c '^<'); \
	added=$$(diff $(UNITS_PACKAGE) $(UNITS_OUT)/$(UNITS_PACKAGE) | grep -c '^>'); \
	if [ $$removed -ne 1 ] || [ $$added -ne 1 ]; then \
	  echo "bench-units-4: setting OTU_COUNT to 4 changed $$removed lines of $(UNITS_PACKAGE), not one"; exit 1; fi
	@sed 's#^rtl/#$(UNITS_OUT)/rtl/#' tb/bench.f > $(UNITS_OUT)/files.f
	@if grep -q '^rtl/' $(UNITS_OUT)/files.f || ! grep -q '^$(UNITS_OUT)/$(UNITS_PACKAGE)$$' $(UNITS_OUT)/files.f; then \
	  echo "bench-units-4: $(UNITS_OUT)/files.f does not name the copy's RTL alone"; exit 1; fi
	@$(call simulate,tb/bench.f,wfe_top_tb,1) $(UNITS_RUN) > $(UNITS_OUT)/hit_follow_8.log 2>&1; \
	echo $$? > $(UNITS_OUT)/hit_follow_8.status
	@$(call simulate,$(UNITS_OUT)/files.f,wfe_top_tb,1) $(UNITS_RUN) > $(UNITS_OUT)/hit_follow_4.log 2>&1; \
	echo $$? > $(UNITS_OUT)/hit_follow_4.status
	@eight=PASS; four=PASS; \
	{ $(call units_outcome,8,$(UNITS_OUT)/hit_follow_8.log,$$(cat $(UNITS_OUT)/hit_follow_8.status)); } || eight=FAIL; \
	{ $(call units_outcome,4,$(UNITS_OUT)/hit_follow_4.log,$$(cat $(UNITS_OUT)/hit_follow_4.status)); } || four=FAIL; \
	echo "hit_follow: $$eight at 8 units, $$four at 4 units"; \
	[ $$eight = PASS ] && [ $$four = PASS ]
# the same run at 8 units alone, which must pass; CI runs it, since the 4-unit run is a listed miss
.PHONY: bench-hit-follow
bench-hit-follow:
	@mkdir -p $(UNITS_OUT)
	@$(call simulate,tb/bench.f,wfe_top_tb,1) $(UNITS_RUN) > $(UNITS_OUT)/hit_follow_8.log 2>&1; \
	status=$$?; { $(call units_outcome,8,$(UNITS_OUT)/hit_follow_8.log,$$status); }
