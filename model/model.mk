# MURPHI MODELS
# The message model runs twice: with core resets for the safety properties, and without them for
# the liveness property (a reset would trivially empty the block). The window pipeline model runs
# at two slots for the safety properties, and with one credit and bitmaps from the window start
# only for the liveness property, because the liveness proof at two credits takes about 25 minutes.

MODEL_BUILD ?= build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC := cc -std=gnu11 -O2 -mcx16

MODEL_RUNS := messages messages_live window_pipeline window_pipeline_live

.PHONY: model model-broken
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-broken:
	MODEL_BUILD=$(abspath $(MODEL_BUILD)) sh model/check_broken.sh

$(MODEL_BUILD)/messages.m: model/messages.m
	mkdir -p $(@D)
	sed -e '/^liveness/,$$d' $< > $@
	! grep -q '^liveness' $@

$(MODEL_BUILD)/messages_live.m: model/messages.m
	mkdir -p $(@D)
	sed -e 's/^  CORE_RESET: true;/  CORE_RESET: false;/' $< > $@
	grep -q '^  CORE_RESET: false;' $@

$(MODEL_BUILD)/window_pipeline.m: model/window_pipeline.m
	mkdir -p $(@D)
	sed -e '/^liveness/,$$d' $< > $@
	! grep -q '^liveness' $@

$(MODEL_BUILD)/window_pipeline_live.m: model/window_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  FIRSTS: 2;/  FIRSTS: 1;/' -e 's/^  CREDITS: 2;/  CREDITS: 1;/' -e 's/^  ENTRIES: 2;/  ENTRIES: 1;/' $< > $@
	grep -q '^  FIRSTS: 1;' $@
	grep -q '^  CREDITS: 1;' $@
	grep -q '^  ENTRIES: 1;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run that times out or reports an error fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log | tee $@
