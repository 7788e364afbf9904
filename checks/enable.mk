# ------------------------------------------------------------------
# enable.mk
# Clock-gate enable fractions from the RTL benches
# ------------------------------------------------------------------

# Included by the Makefile, which gives KIT_MODELS, RTL_FILES, the
# simulate call and, from tb/bench.mk, the bench sources and period.

ENABLE_DIR     := build/enables
ENABLE_PROBE   := checks/enable_probe.sv
ENABLE_IDLE_TB := checks/idle_tb.sv
ENABLE_TESTS   := mbist resets forwarding credits records ticks tolerance edges
ENABLE_RUNS    := virus workload idle
ENABLE_INPUTS  := $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f $(ENABLE_PROBE) checks/enable.mk

# enable_sim SOURCES, TOP, PLUSARGS
enable_sim = $(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(1),$(2),--seed $(BENCH_SEED) $(3) +period_ns=$(BENCH_PERIOD))

# enable_verdict LOG
# The bench and the probe must both pass, every probe line must be
# there, and no ERROR may appear, the probe's own included.
enable_verdict = { grep -q '^BENCH PASS' $(1) && grep -q '^ENABLE_PROBE PASS' $(1) \
    && grep -q '^ENABLE ' $(1) && ! grep -q '^ERROR' $(1); }

# enable_window LOG, NAME
enable_window = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" {print $$3}' $(1))

# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------

# The probe takes its window from plusargs, so each bench runs once
# without it to find the window it reports.
$(ENABLE_DIR)/virus_window.log: $(RTL_FILES) $(BENCH_SOURCES) tb/bench.f
	@mkdir -p $(@D)
	@$(call enable_sim,$(RTL_FILES) -f tb/bench.f,chicory_tb,+test=virus) > $@.run 2>&1 \
	    || { tail -20 $@.run; echo "enable: virus bench failed, see $@.run"; exit 1; }
	@grep -q '^BENCH PASS' $@.run || { echo "enable: virus bench failed, see $@.run"; exit 1; }
	@mv $@.run $@

$(ENABLE_DIR)/idle_window.log: $(RTL_FILES) $(ENABLE_IDLE_TB)
	@test -f $(ENABLE_IDLE_TB) || { echo "enable: $(ENABLE_IDLE_TB) not found"; exit 1; }
	@mkdir -p $(@D)
	@$(call enable_sim,$(RTL_FILES) $(ENABLE_IDLE_TB),idle_tb,) > $@.run 2>&1 \
	    || { tail -20 $@.run; echo "enable: idle bench failed, see $@.run"; exit 1; }
	@grep -q '^BENCH PASS' $@.run || { echo "enable: idle bench failed, see $@.run"; exit 1; }
	@mv $@.run $@

# ------------------------------------------------------------------
# Probe runs
# ------------------------------------------------------------------

$(ENABLE_DIR)/virus.log: $(ENABLE_DIR)/virus_window.log $(ENABLE_INPUTS)
	@from=$(call enable_window,$<,virus_from_ns); to=$(call enable_window,$<,virus_to_ns); \
	test -n "$$from" && test -n "$$to" || { echo "enable: no virus window in $<"; exit 1; }; \
	echo "enable: virus window $$from to $$to ns"; \
	$(call enable_sim,$(RTL_FILES) -f tb/bench.f $(ENABLE_PROBE),chicory_tb,+test=virus +enable_from_ns=$$from +enable_to_ns=$$to) \
	    > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! $(call enable_verdict,$@.run); then \
	    grep -E '^ERROR|^BENCH|^ENABLE_PROBE' $@.run | head -20; echo "enable: virus run failed, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@

# The workload window is the whole run from the first reset release
$(ENABLE_DIR)/workload.log: $(ENABLE_INPUTS)
	@mkdir -p $(@D)
	@$(call enable_sim,$(RTL_FILES) -f tb/bench.f $(ENABLE_PROBE),chicory_tb,+test=workload) > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! $(call enable_verdict,$@.run); then \
	    grep -E '^ERROR|^BENCH|^ENABLE_PROBE' $@.run | head -20; echo "enable: workload run failed, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@

$(ENABLE_DIR)/idle.log: $(ENABLE_DIR)/idle_window.log $(ENABLE_INPUTS) $(ENABLE_IDLE_TB)
	@from=$(call enable_window,$<,idle_from_ns); to=$(call enable_window,$<,idle_to_ns); \
	test -n "$$from" && test -n "$$to" || { echo "enable: no idle window in $<"; exit 1; }; \
	echo "enable: idle window $$from to $$to ns"; \
	$(call enable_sim,$(RTL_FILES) $(ENABLE_IDLE_TB) $(ENABLE_PROBE),idle_tb,+enable_from_ns=$$from +enable_to_ns=$$to) \
	    > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! $(call enable_verdict,$@.run); then \
	    grep -E '^ERROR|^BENCH|^ENABLE_PROBE' $@.run | head -20; echo "enable: idle run failed, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@

$(ENABLE_DIR)/resets.log: ENABLE_START = $(SIM_RANDOM_START)

$(ENABLE_TESTS:%=$(ENABLE_DIR)/%.log): $(ENABLE_DIR)/%.log: $(ENABLE_INPUTS)
	@mkdir -p $(@D)
	@$(call enable_sim,$(ENABLE_START) $(RTL_FILES) -f tb/bench.f $(ENABLE_PROBE),chicory_tb,+test=$*) > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! $(call enable_verdict,$@.run); then \
	    grep -E '^ERROR|^BENCH|^ENABLE_PROBE' $@.run | head -20; echo "enable: $* run failed, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@

# ------------------------------------------------------------------
# Fractions
# ------------------------------------------------------------------

# One row per group, its gates of one kind taken together: the enabled
# and changed cycles of all its gates over all their window cycles.
ENABLE_COLUMNS := group\tkind\tgates\tflops\tvirus\tidle\tworkload\tvirus_changed\tidle_changed\tworkload_changed\tvirus_rises\tidle_rises\tworkload_rises\tvirus_toggles\tidle_toggles\tworkload_toggles\toutside

$(ENABLE_DIR)/fractions.tsv: $(ENABLE_RUNS:%=$(ENABLE_DIR)/%.log)
	@printf '$(ENABLE_COLUMNS)\n' > $@.new
	@awk -F' ' ' \
	    function group(name) { gsub(/\[[0-9]+\]/, "", name); return name } \
	    $$1 == "ENABLE" || $$1 == "ALTERNATIVE" { \
	        g = group($$2); \
	        if (!(g in kind)) { kind[g] = $$1; order[++groups] = g } \
	        if (run == "virus") { gates[g]++; flops[g] += $$3 } \
	        enabled[g, run] += $$4; window[g, run] += $$5; \
	    } \
	    $$1 == "CHANGE" { g = group($$2); changed[g, run] += $$3; rises[g, run] += $$6; outside[g] += $$7; \
	        toggles[g, run] += $$9 } \
	    function share(count, total) { return total == 0 ? "-" : sprintf("%.4f", count / total) } \
	    END { \
	        for (i = 1; i <= groups; i++) { \
	            g = order[i]; \
	            printf "%s\t%s\t%d\t%d", g, kind[g], gates[g], flops[g]; \
	            printf "\t%s\t%s\t%s", share(enabled[g, "virus"], window[g, "virus"]), \
	                share(enabled[g, "idle"], window[g, "idle"]), share(enabled[g, "workload"], window[g, "workload"]); \
	            printf "\t%s\t%s\t%s", share(changed[g, "virus"], window[g, "virus"]), \
	                share(changed[g, "idle"], window[g, "idle"]), share(changed[g, "workload"], window[g, "workload"]); \
	            printf "\t%s\t%s\t%s", share(rises[g, "virus"], window[g, "virus"]), \
	                share(rises[g, "idle"], window[g, "idle"]), share(rises[g, "workload"], window[g, "workload"]); \
	            printf "\t%s\t%s\t%s", share(toggles[g, "virus"], window[g, "virus"]), \
	                share(toggles[g, "idle"], window[g, "idle"]), share(toggles[g, "workload"], window[g, "workload"]); \
	            printf "\t%d\n", outside[g]; \
	        } \
	    }' run=virus $(ENABLE_DIR)/virus.log run=idle $(ENABLE_DIR)/idle.log run=workload $(ENABLE_DIR)/workload.log >> $@.new
	@test $$(wc -l < $@.new) -gt 1 || { echo "enable: no groups in the probe logs"; exit 1; }
	@mv $@.new $@
	@echo "enable: $$(($$(wc -l < $@) - 1)) groups in $@"

enable-fractions: $(ENABLE_DIR)/fractions.tsv

# ------------------------------------------------------------------
# No-narrower check on every bench test
# ------------------------------------------------------------------

enable-check: $(ENABLE_RUNS:%=$(ENABLE_DIR)/%.log) $(ENABLE_TESTS:%=$(ENABLE_DIR)/%.log)
	@for log in $^; do \
	    gates=$$(grep -c '^ENABLE ' $$log); \
	    echo "enable-check: $$(basename $$log .log) $$(grep '^ENABLE_PROBE' $$log), $$gates enables"; \
	done

# The check must refuse the enables of the review's failing cases: the
# MBIST controller by its run flag alone and the calibration bytes by
# the write strobe alone in the MBIST test, the slot registers by slot
# load alone in the tick test, and the holding register by the low-byte
# read alone in the saturation bench, the only one that clears the
# counters with the holding register loaded. That bench writes counters
# and forces event counts past the RTL, which the probe reports, so its
# run with the proper enables must only leave regs_counter_high alone.
# The gate rows, which take the RTL's own enables, must refuse a copy of
# the RTL whose bank stage gate has lost its four-edge tail.
ENABLE_BAD_CASES := mbist:bist_control mbist:regs_cal_bytes ticks:seq_slots saturate:regs_counter_high \
                    stage:gate_bank_stage
ENABLE_BAD       := +define+ENABLE_PROBE_BAD
ENABLE_BAD_RTL   := $(ENABLE_DIR)/bad_rtl
ENABLE_BAD_PATCH := tests/cases/enable_bank_stage_tail.patch

$(ENABLE_DIR)/bad_mbist.log $(ENABLE_DIR)/bad_ticks.log: $(ENABLE_DIR)/bad_%.log: $(ENABLE_INPUTS)
	@mkdir -p $(@D)
	@$(call enable_sim,$(ENABLE_BAD) $(RTL_FILES) -f tb/bench.f $(ENABLE_PROBE),chicory_tb,+test=$*) > $@ 2>&1 || true

$(ENABLE_DIR)/bad_saturate.log $(ENABLE_DIR)/good_saturate.log: $(ENABLE_DIR)/%_saturate.log: $(ENABLE_INPUTS) tb/saturate_tb.sv
	@mkdir -p $(@D)
	@$(call enable_sim,$(if $(filter bad,$*),$(ENABLE_BAD)) $(RTL_FILES) tb/saturate_tb.sv $(ENABLE_PROBE),saturate_tb,) > $@ 2>&1 || true

$(ENABLE_DIR)/bad_stage.log: $(ENABLE_INPUTS) $(ENABLE_BAD_PATCH)
	@rm -rf $(ENABLE_BAD_RTL); mkdir -p $(ENABLE_BAD_RTL); cp -r rtl $(ENABLE_BAD_RTL)/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ENABLE_BAD_RTL) -p0 \
	    < $(ENABLE_BAD_PATCH) > $(ENABLE_BAD_RTL)/patch.log 2>&1 \
	    || { echo "enable: $(ENABLE_BAD_PATCH) does not apply, see $(ENABLE_BAD_RTL)/patch.log"; exit 1; }
	@$(call enable_sim,$(addprefix $(ENABLE_BAD_RTL)/,$(RTL_FILES)) -f tb/bench.f $(ENABLE_PROBE),chicory_tb,+test=forwarding) \
	    > $@ 2>&1 || true

enable-check-bad: $(foreach case,$(ENABLE_BAD_CASES),$(ENABLE_DIR)/bad_$(firstword $(subst :, ,$(case))).log) \
                  $(ENABLE_DIR)/good_saturate.log
	@for case in $(ENABLE_BAD_CASES); do \
	    bench=$${case%%:*}; group=$${case#*:}; log=$(ENABLE_DIR)/bad_$$bench.log; \
	    grep -q '^ENABLE_PROBE' $$log || { tail -20 $$log; echo "enable-check-bad: the $$bench run did not finish, see $$log"; exit 1; }; \
	    count=$$(grep -cE "^ERROR .* enable $$group(\[[0-9]+\])*: registers changed" $$log); \
	    if [ $$count -eq 0 ]; then \
	        grep -E '^ERROR|^ENABLE_PROBE' $$log | head -20; \
	        echo "enable-check-bad: $$group passed the $$bench run, see $$log"; exit 1; \
	    fi; \
	    echo "enable-check-bad: $$group refused in the $$bench run ($$count reports)"; \
	done
	@log=$(ENABLE_DIR)/good_saturate.log; \
	grep -q '^BENCH PASS' $$log && grep -q '^ENABLE_PROBE' $$log || { echo "enable-check-bad: saturation bench failed, see $$log"; exit 1; }; \
	if grep -q '^ERROR .* enable regs_counter_high:' $$log; then \
	    echo "enable-check-bad: regs_counter_high refused in the saturation bench with its own enable, see $$log"; exit 1; \
	fi
	@echo "enable-check-bad: narrowed enables refused, as they must be"

# ------------------------------------------------------------------
# Gating proof on a narrowed enable
# ------------------------------------------------------------------

.PHONY: enable-fractions enable-check enable-check-bad
