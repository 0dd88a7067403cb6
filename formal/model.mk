# ============================================================================
# model.mk
# Model checks of the precoder set protocol
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR         ?= rumur

# The message model's sender commits to its next beat, so a stuck state is a
# deadlock. The cycle model can always idle, so there a state whose every
# successor is itself counts as one.
MODEL_DEADLOCK_set_messages := stuck
MODEL_DEADLOCK_set_pipeline := stuttering

MODEL_NAMES   := set_messages set_pipeline

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: formal/%.m | $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	    --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that errs, is cut by the time limit or ends without the verifier's
# closing verdict fails, and its log is kept for the trace.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 \
	    || { tail -n 60 $(MODEL_DIR)/$*.log; echo "model $*: FAILED"; exit 1; }
	grep -q '^[[:space:]]*No error found' $(MODEL_DIR)/$*.log \
	    || { echo "model $*: no verdict"; exit 1; }
	grep -h 'rules fired in' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model $*: /'
	touch $@
