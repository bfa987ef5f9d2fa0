BUILD ?= build

MODEL_DIR := model/protocol
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := messages pipeline

# each old or rejected rule, switched in alone, must fail with its own error
MODEL_VARIANTS_messages := OLD_WAITERS_AT_HEADER OLD_MERGE_INTO_CLOSED OLD_SLOTS_ON_EVERY_RECORD
MODEL_VARIANTS_pipeline := OLD_WAITERS_AT_HEADER OLD_MERGE_INTO_CLOSED OLD_REPLAY_ABANDONS_REPLAY SPLIT_LRU_WRITE
MODEL_ERROR_messages-OLD_WAITERS_AT_HEADER := entry freed with a slot still waiting
MODEL_ERROR_messages-OLD_MERGE_INTO_CLOSED := entry freed with a slot still waiting
MODEL_ERROR_messages-OLD_SLOTS_ON_EVERY_RECORD := record names a slot that is not parked
MODEL_ERROR_pipeline-OLD_WAITERS_AT_HEADER := entry freed with a slot still waiting
MODEL_ERROR_pipeline-OLD_MERGE_INTO_CLOSED := entry freed with a slot still waiting
MODEL_ERROR_pipeline-OLD_REPLAY_ABANDONS_REPLAY := replayed record reaches stage M within the response bound
MODEL_ERROR_pipeline-SPLIT_LRU_WRITE := every valid tag names the record in its data macro

MODEL_PASS_LOGS := $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).log)
MODEL_FAIL_LOGS := $(foreach m,$(MODELS),$(foreach r,$(MODEL_VARIANTS_$(m)),$(MODEL_BUILD)/$(m)-$(r).log))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/messages-%.m $(MODEL_BUILD)/pipeline-%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
model: $(MODEL_PASS_LOGS) $(MODEL_FAIL_LOGS)
	@grep -H -E 'states, .* rules fired' $(MODEL_PASS_LOGS) $(MODEL_FAIL_LOGS)

# variants: the constant must be found and set, else the run is void
$(MODEL_BUILD)/messages-%.m: $(MODEL_DIR)/messages.m
	mkdir -p $(@D)
	sed 's/^  $*: 0;$$/  $*: 1;/' $< > $@
	grep -q '^  $*: 1;$$' $@

$(MODEL_BUILD)/pipeline-%.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed 's/^  $*: 0;$$/  $*: 1;/' $< > $@
	grep -q '^  $*: 1;$$' $@

$(MODEL_BUILD)/messages.m $(MODEL_BUILD)/pipeline.m: $(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	cp $< $@

# one thread makes a variant's search breadth first in a fixed order, so its
# counterexample is a shortest one and the same on every run
$(MODEL_FAIL_LOGS:.log=.c): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a pass needs exit 0 and the checker's own verdict; a time-out is a failure
$(MODEL_PASS_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	rm -f $@
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  tail -n 60 $@.run; echo "model $*: failed with exit status $$status"; exit 1; \
	fi
	mv $@.run $@

# a variant must stop the checker with exit 1 and the expected error
$(MODEL_FAIL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	rm -f $@
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(MODEL_ERROR_$*)' $@.run; then \
	  tail -n 60 $@.run; echo "model $*: no counterexample '$(MODEL_ERROR_$*)' (exit status $$status)"; exit 1; \
	fi
	mv $@.run $@
