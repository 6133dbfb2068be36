# Murphi models of the slot protocol, run by hand outside CI

BUILD ?= build
MODEL_SOURCES ?= model
MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := slot_messages slot_pipeline

# slot_messages ends in a quiet state, the pipeline model clocks forever
slot_messages_DEADLOCK := stuck
slot_pipeline_DEADLOCK := off

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier
model: $(MODELS:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/%.c: $(MODEL_SOURCES)/%.m | $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run counts only when the verifier finished, found no error and hit every
# cover, so a time-out or a crash fails the target.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v 'states explored' $@.run | tail -60; echo "model $*: failed or did not finish"; exit 1; }
	grep -q 'No error found' $@.run || { echo "model $*: no result line"; exit 1; }
	! grep 'hit 0 times' $@.run
	grep -v 'states explored' $@.run | grep -v '^\s*$$' | tail -20
	mv $@.run $@
