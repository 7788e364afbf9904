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

# ============================================================================
# Move budgets 0 to 3
# ============================================================================

# Each run copies a model with some constants replaced by name. The message
# model needs six image slots for budget 3 to pass the mapper's hold rule,
# and is cut to one slot offset without overrun to end within the limit.
# With two drops it never has two moves in flight, so the ring model checks
# the reservations with every move buffer able to fill.
BUDGET_RUNS    := image_messages_budgets image_messages_budgets_three \
                  image_messages_ring image_messages_ring_two \
                  image_messages_ring_two_deep
BUDGET_BAD     := image_messages_ring_unreserved image_messages_unreserved
BUDGET_THREADS := 3
BUDGET_LIMIT   := 1500
BUDGET_MEMORY  := 8388608

image_messages_budgets_SOURCE         := model/image_messages.m
image_messages_budgets_SIZES          := MAX_BUDGET=3 SLOTS=6 SLOT_MOD=24 LAST_OFFSET=2 OVERRUN=false
image_messages_budgets_three_SOURCE   := model/image_messages.m
image_messages_budgets_three_SIZES    := $(image_messages_budgets_SIZES) BANKS=3
image_messages_ring_SOURCE            := model/image_messages_ring.m
image_messages_ring_SIZES             :=
image_messages_ring_two_SOURCE        := model/image_messages_ring.m
image_messages_ring_two_SIZES         := BANKS=2 OPS=10
image_messages_ring_two_deep_SOURCE   := model/image_messages_ring.m
image_messages_ring_two_deep_SIZES    := BANKS=2 MOVE_DEPTH=2 OPS=16
image_messages_ring_unreserved_SOURCE := tests/cases/image_messages_ring_unreserved.m
image_messages_ring_unreserved_SIZES  :=

# The message model overflows only with a third drop, which the full
# search at budgets 0 to 3 cannot afford
image_messages_unreserved_SOURCE      := tests/cases/image_messages_unreserved.m
image_messages_unreserved_SIZES       := $(image_messages_budgets_SIZES) DROPS=3

.PHONY: model-budgets model-budgets-bad

# Copy with the sizes in place
$(MODEL_DIR)/image_messages_budgets.sized.m:         model/image_messages.m
$(MODEL_DIR)/image_messages_budgets_three.sized.m:   model/image_messages.m
$(MODEL_DIR)/image_messages_ring.sized.m:            model/image_messages_ring.m
$(MODEL_DIR)/image_messages_ring_two.sized.m:        model/image_messages_ring.m
$(MODEL_DIR)/image_messages_ring_two_deep.sized.m:   model/image_messages_ring.m
$(MODEL_DIR)/image_messages_ring_unreserved.sized.m: tests/cases/image_messages_ring_unreserved.m
$(MODEL_DIR)/image_messages_unreserved.sized.m:      tests/cases/image_messages_unreserved.m

.PRECIOUS: $(MODEL_DIR)/%.sized.m

# A constant that is not found fails the copy, so that a renamed size never
# runs at its old value
$(MODEL_DIR)/%.sized.m: model/model.mk
	@mkdir -p $(MODEL_DIR)
	cp $($*_SOURCE) $@
	@for size in $($*_SIZES); do \
	  name=$${size%%=*}; value=$${size#*=}; \
	  sed -i -E "s/^(  $$name *: *)[^;]*;/\1$$value;/" $@; \
	  if ! grep -q -E "^  $$name *: *$$value;" $@; then \
	    echo "no constant $$name in $($*_SOURCE)"; rm -f $@; exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.budgets: $(MODEL_DIR)/%.sized.m
	rumur --threads $(BUDGET_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# Memory is capped in kB as well as time, because the seen set grows until
# the search ends. The limit is twice the slowest run (three banks, 721 s
# on a loaded machine).
model-budgets: $(addprefix $(MODEL_DIR)/,$(addsuffix .budgets,$(BUDGET_RUNS)))
	@status=0; \
	for name in $(BUDGET_RUNS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name"; \
	  ( ulimit -v $(BUDGET_MEMORY); timeout $(BUDGET_LIMIT) ./$(MODEL_DIR)/$$name.budgets > $$log 2>&1 ); \
	  code=$$?; \
	  grep -v 'thread [0-9]*:' $$log | grep -A2 -E 'State Space Explored|error trace' | grep -v '^--' | sed 's/^/  /'; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name did not finish in $(BUDGET_LIMIT) s"; \
	  fi; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name FAILED (exit $$code), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Both copies without budget 2 reservations must overflow a move buffer
model-budgets-bad: $(addprefix $(MODEL_DIR)/,$(addsuffix .budgets,$(BUDGET_BAD)))
	@status=0; \
	for name in $(BUDGET_BAD); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  ( ulimit -v $(BUDGET_MEMORY); timeout $(BUDGET_LIMIT) ./$(MODEL_DIR)/$$name.budgets > $$log 2>&1 ); \
	  code=$$?; \
	  grep -v 'thread [0-9]*:' $$log | grep -A2 -E 'State Space Explored|Assertion failed' | grep -v '^--' | sed 's/^/  /'; \
	  if [ $$code -eq 1 ] && grep -q 'Assertion failed: .*move buffer overflow' $$log && ! grep -q 'No error found' $$log; then \
	    echo "model-budgets-bad: $$name overflows a move buffer, as it must"; \
	  else \
	    echo "model-budgets-bad: no overflow reported for $$name (exit $$code), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
