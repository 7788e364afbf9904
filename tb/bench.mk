# ------------------------------------------------------------------
# bench.mk
# Testbench runs on the RTL in the simulator
# ------------------------------------------------------------------

# Start state of the resets run; empty gives the simulator's unknown
# start
SIM_RANDOM_START ?=

BENCH_DIR    := build/bench$(GRADE_SUFFIX)
BENCH_TESTS  := workload virus mbist resets forwarding credits records ticks tolerance edges \
                reset_edges link_full
BENCH_PERIOD := $(CORE_PERIOD)
BENCH_SEED   ?= 1

BENCH_SOURCES := $(shell sed -e '/^\/\//d' tb/bench.f)

.PHONY: bench
bench: $(BENCH_TESTS:%=$(BENCH_DIR)/%.log)
	@failed=$$(for log in $^; do tail -n 1 $$log | grep -q '^BENCH PASS' || echo $$log; done); \
	if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi; \
	grep -h '^FIGURE' $^

$(BENCH_DIR)/resets.log: BENCH_START = $(SIM_RANDOM_START)

$(BENCH_DIR)/%.log: $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f
	mkdir -p $(BENCH_DIR)
	-$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(BENCH_START) $(RTL_FILES) -f tb/bench.f,chicory_tb,--seed $(BENCH_SEED) +test=$* +period_ns=$(BENCH_PERIOD)) > $@ 2>&1

# ------------------------------------------------------------------
# Virus activity
# ------------------------------------------------------------------

# The probe reaches into the core, so it is bound in here only and
# never in the bench that the sign-off and the gate-level runs use.
.PHONY: virus-activity
virus-activity: $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f tb/activity_probe.sv
	mkdir -p $(BENCH_DIR)
	$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(RTL_FILES) -f tb/bench.f tb/activity_probe.sv,chicory_tb,--seed $(BENCH_SEED) +test=virus +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/virus_activity.log 2>&1
	@tail -n 1 $(BENCH_DIR)/virus_activity.log | grep -q '^BENCH PASS' || { echo "failed: $(BENCH_DIR)/virus_activity.log"; exit 1; }
	@grep -h '^FIGURE' $(BENCH_DIR)/virus_activity.log

# ------------------------------------------------------------------
# Input link bad case
# ------------------------------------------------------------------

# A host that sends one byte more than the in_ready rule allows must
# lose a byte once the queue is full, so the run must fail.
.PHONY: bench-link-bad
bench-link-bad: $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f
	@mkdir -p $(BENCH_DIR)
	@$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(RTL_FILES) -f tb/bench.f,chicory_tb,--seed $(BENCH_SEED) \
	    +test=link_full +link_extra=1 +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/link_bad.log 2>&1; \
	if tail -n 1 $(BENCH_DIR)/link_bad.log | grep -q '^BENCH FAIL' && grep -q '^ERROR' $(BENCH_DIR)/link_bad.log; then \
	    grep -E '^ERROR .*(REQUESTED [0-9]+, model|BAD_RECORDS [0-9]+, model)' $(BENCH_DIR)/link_bad.log; \
	    echo "link_full failed with one byte past the in_ready rule, as it must"; \
	else \
	    echo "link_full passed a host that sends one byte past the in_ready rule, see $(BENCH_DIR)/link_bad.log"; exit 1; \
	fi

# ------------------------------------------------------------------
# Reset skew
# ------------------------------------------------------------------

# The injector forces the handshake states inside the register block,
# so it is bound in here only and never in the bench that the sign-off
# and the gate-level runs use. RESET_SKEW_ARGS takes the run's plusargs
# (+skew_register=slave_state or access_state, +skew_bit, +skew_ps,
# +skew_step_ps).
RESET_SKEW_ARGS ?=

.PHONY: bench-reset-skew
bench-reset-skew: $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f tb/reset_skew.sv
	@mkdir -p $(BENCH_DIR)
	@start=$$(date +%s); \
	$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(RTL_FILES) -f tb/bench.f tb/reset_skew.sv,chicory_tb,--seed $(BENCH_SEED) \
	    +test=reset_skew +period_ns=$(BENCH_PERIOD) $(RESET_SKEW_ARGS)) > $(BENCH_DIR)/reset_skew.log 2>&1; \
	echo "bench-reset-skew: $$(( $$(date +%s) - start )) s"
	@grep -E '^reset_skew:' $(BENCH_DIR)/reset_skew.log || true
	@grep -E '^ERROR' $(BENCH_DIR)/reset_skew.log | head -8 || true
	@tail -n 1 $(BENCH_DIR)/reset_skew.log | grep -q '^BENCH PASS' || { echo "failed: $(BENCH_DIR)/reset_skew.log"; exit 1; }

# The request toggle sent on a decode of the slave state, as in release
# 3.1, must run a write twice where presetn meets the wait.
RESET_SKEW_BAD_PATCH ?= tests/cases/reset_skew_send_decode.patch
RESET_SKEW_BAD_DIR   := $(BENCH_DIR)/reset_skew_bad

.PHONY: bench-reset-skew-bad
bench-reset-skew-bad: $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f tb/reset_skew.sv $(RESET_SKEW_BAD_PATCH)
	@rm -rf $(RESET_SKEW_BAD_DIR)
	@mkdir -p $(RESET_SKEW_BAD_DIR)/rtl
	@cp $(RTL_FILES) $(RESET_SKEW_BAD_DIR)/rtl/
	@patch --batch --forward --fuzz=0 -d $(RESET_SKEW_BAD_DIR) -p0 < $(RESET_SKEW_BAD_PATCH) > $(RESET_SKEW_BAD_DIR)/patch.log 2>&1 \
	    || { cat $(RESET_SKEW_BAD_DIR)/patch.log; echo "bench-reset-skew-bad: $(RESET_SKEW_BAD_PATCH) does not apply"; exit 1; }
	@$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(addprefix $(RESET_SKEW_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))) -f tb/bench.f tb/reset_skew.sv,chicory_tb,--seed $(BENCH_SEED) \
	    +test=reset_skew +period_ns=$(BENCH_PERIOD)) > $(RESET_SKEW_BAD_DIR)/reset_skew.log 2>&1; \
	if tail -n 1 $(RESET_SKEW_BAD_DIR)/reset_skew.log | grep -q '^BENCH FAIL' && grep -q '^ERROR .*carried out 2 times' $(RESET_SKEW_BAD_DIR)/reset_skew.log; then \
	    grep -E '^reset_skew: part' $(RESET_SKEW_BAD_DIR)/reset_skew.log; \
	    echo "reset_skew failed on the toggle sent from a state decode, as it must"; \
	else \
	    echo "reset_skew passed the toggle sent from a state decode, see $(RESET_SKEW_BAD_DIR)/reset_skew.log"; exit 1; \
	fi

include tools/reset_edges.mk
