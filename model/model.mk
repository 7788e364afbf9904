# ============================================================================
# model.mk
# Murphi models of the image memory ordering
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 8
MODELS        := image_messages bank_pipeline
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODELS))

# The message model does not finish unbounded in five minutes, so it is
# explored to a depth of 60 steps from power-up.
image_messages_FLAGS := --bound 60
bank_pipeline_FLAGS  :=

.PHONY: model

# Build both verifiers
$(MODEL_BINS): $(MODEL_DIR)/%: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $($*_FLAGS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# Run them one after the other, so that no more than MODEL_THREADS run at once
model: $(MODEL_BINS)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name"; \
	  ./$(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  grep -v 'thread [0-9]*:' $$log | grep -A2 -E 'State Space Explored|error trace' | grep -v '^--' | sed 's/^/  /'; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name FAILED, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
