# Murphi models of the read reorder protocol, run with make model (outside CI)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := reorder_messages reorder_pipeline
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout does so when the limit
# is reached, so a failed or unfinished run leaves no log behind.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIME_LIMIT) ./$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep 'states,' $@
