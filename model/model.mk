# ============================================================================
# model.mk
# Murphi models of the image memory ordering
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS := 8
MODELS        := image_messages bank_pipeline
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODELS))

# Both run to the end of the state space. The limit is twice the planned
# five minutes, so that a loaded machine does not fail a run that is still
# going, and a run that hits it fails.
MODEL_LIMIT   := 600

.PHONY: model model-bad

# Build the verifiers
$(MODEL_BINS): $(MODEL_DIR)/%: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/image_messages_deadlock: tests/cases/image_messages_deadlock.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# Run them one after the other, so that no more than MODEL_THREADS run at once
model: $(MODEL_BINS)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT) ./$(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  grep -v 'thread [0-9]*:' $$log | grep -A2 -E 'State Space Explored|error trace' | grep -v '^--' | sed 's/^/  /'; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name did not finish in $(MODEL_LIMIT) s"; \
	  fi; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name FAILED, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The message model with move buffers that never drain must stop in a deadlock
model-bad: $(MODEL_DIR)/image_messages_deadlock
	@log=$(MODEL_DIR)/image_messages_deadlock.log; \
	timeout $(MODEL_LIMIT) ./$(MODEL_DIR)/image_messages_deadlock > $$log 2>&1; \
	code=$$?; \
	grep -v 'thread [0-9]*:' $$log | grep -A2 -E 'State Space Explored|error trace' | grep -v '^--' | sed 's/^/  /'; \
	if [ $$code -eq 1 ] && grep -q -E '^[[:space:]]*deadlock$$' $$log && ! grep -q 'No error found' $$log; then \
	  echo "model-bad: deadlock found in the model with stuck move buffers, as it must be"; \
	else \
	  echo "model-bad: no deadlock reported for the model with stuck move buffers (exit $$code), see $$log"; \
	  exit 1; \
	fi
