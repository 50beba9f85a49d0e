# MURPHI MODELS
MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

.PHONY: model
model: $(MODEL_BUILD)/credit.log $(MODEL_BUILD)/bufmgr.log

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread $< -o $@

# A failing check leaves its trace in NAME.trace and no log, so the next run repeats it.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $(MODEL_BUILD)/$*.trace 2>&1 || true
	grep -q "No error found" $(MODEL_BUILD)/$*.trace || (tail -40 $(MODEL_BUILD)/$*.trace; exit 1)
	mv $(MODEL_BUILD)/$*.trace $@
	tail -3 $@
