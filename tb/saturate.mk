# ------------------------------------------------------------------
# saturate.mk
# Counter saturation and CNT_CLEAR runs on RTL, netlist, mutants
# ------------------------------------------------------------------

# Read after tb/bench.mk, whose period is used here.
ifndef BENCH_PERIOD
$(error tb/saturate.mk needs BENCH_PERIOD from tb/bench.mk, read it after that file)
endif

SATURATE_DIR     ?= build/saturate$(GRADE_SUFFIX)
SATURATE_TB      := tb/saturate_tb.sv
SATURATE_NETLIST ?= build/eco$(GRADE_SUFFIX)/final.v
SATURATE_PERIOD  := $(BENCH_PERIOD)

# $(call saturate_run,SOURCES,DEFINES)
saturate_run = $(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(2) $(1) $(SATURATE_TB),saturate_tb,+period_ns=$(SATURATE_PERIOD))

# A run passes on exit 0 with BENCH PASS as its last line
saturate_passed = [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q '^BENCH PASS$$'

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

saturate-rtl: $(RTL_FILES) $(SATURATE_TB)
	@mkdir -p $(SATURATE_DIR)
	@$(call saturate_run,$(RTL_FILES)) > $(SATURATE_DIR)/rtl.log 2>&1; status=$$?; \
	grep -E '^ERROR|^NOTE .*CNT_CLEAR met|^NOTE finished' $(SATURATE_DIR)/rtl.log | head -20; \
	if $(call saturate_passed,$(SATURATE_DIR)/rtl.log); then \
	    echo "saturate-rtl: BENCH PASS on rtl"; \
	else \
	    echo "saturate-rtl: failed (exit $$status), see $(SATURATE_DIR)/rtl.log"; exit 1; \
	fi

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Flop \u_core.u_regs.counter[N] holds bit N mod 24 of counter N / 24,
# as synthesis flattens the packed counter array. The flop names keep
# that form through the layout, where scan flops replace them. Each
# counter's clock gate, and any copy of it, is held open for the edge
# that takes the deposit. Each
# deposited counter must show exactly 24 flops.
SATURATE_COUNTERS := 0 1 5 6 7
SATURATE_INCLUDE  := $(SATURATE_DIR)/gates/saturate_deposit.svh

define SATURATE_DEPOSIT_AWK
BEGIN { split(counters, list, " "); for (i in list) wanted[list[i]] = 1 }
$$1 ~ /^sg13g2_s?df/ && $$2 ~ /^\\u_core\.u_regs\.counter\[[0-9]+\]/ {
    number = $$2; sub(/^\\u_core\.u_regs\.counter\[/, "", number); sub(/\].*/, "", number);
    counter = int(number / 24); position = number % 24;
    if (!(counter in wanted)) next;
    if ((counter, position) in flop) { print "saturate_deposit: two flops for bit " number > "/dev/stderr"; failed = 1 }
    flop[counter, position] = $$2; found[counter]++
}
$$1 ~ /^sg13g2_slgcp/ && $$2 ~ /^\\u_core\.u_regs\.g_counter\[[0-9]+\]\.u_cg_counter\./ {
    number = $$2; sub(/^\\u_core\.u_regs\.g_counter\[/, "", number); sub(/\].*/, "", number);
    gate[number, ++gates[number]] = $$2
}
END {
    for (counter in wanted)
        if (found[counter] != 24) {
            printf "saturate_deposit: counter %d has %d flops, not 24\n", counter, found[counter] > "/dev/stderr"; failed = 1
        }
    if (failed) exit 1;
    split("force release", actions, " ");
    for (a = 1; a <= 2; a++) {
        printf "task automatic %s_counter(input int index);\n  case (index)\n", actions[a];
        for (i = 1; i <= length(list); i++) {
            counter = list[i]; printf "    %d: begin\n", counter;
            for (g = 1; g <= gates[counter]; g++)
                if (a == 1) printf "      force dut.%s .GATE = 1'b1;\n", gate[counter, g];
                else        printf "      release dut.%s .GATE;\n", gate[counter, g];
            for (position = 0; position < 24; position++)
                if (a == 1) printf "      force dut.%s .D = deposit_value[%d];\n", flop[counter, position], position;
                else        printf "      release dut.%s .D;\n", flop[counter, position];
            printf "    end\n"
        }
        printf "    default: fail($$sformatf(\"no flops known for counter %%0d\", index));\n  endcase\nendtask\n\n"
    }
}
endef
export SATURATE_DEPOSIT_AWK

# The include is written again on every run, so that it always names
# the flops of the netlist given.
saturate-gates: $(SATURATE_NETLIST) $(SATURATE_TB)
	@mkdir -p $(dir $(SATURATE_INCLUDE))
	@awk -v counters="$(SATURATE_COUNTERS)" "$$SATURATE_DEPOSIT_AWK" $(SATURATE_NETLIST) > $(SATURATE_INCLUDE) \
	    || { rm -f $(SATURATE_INCLUDE); echo "saturate-gates: counter flops not found in $(SATURATE_NETLIST)"; exit 1; }
	@echo "saturate-gates: $$(grep -c '^      force.* .D = ' $(SATURATE_INCLUDE)) counter flops and $$(grep -c '^      force.* .GATE = ' $(SATURATE_INCLUDE)) gates found in $(SATURATE_NETLIST)"
	@$(call saturate_run,$(SATURATE_NETLIST),+define+SATURATE_GATES +incdir+$(dir $(SATURATE_INCLUDE))) > $(SATURATE_DIR)/gates.log 2>&1; status=$$?; \
	grep -E '^ERROR|^NOTE finished' $(SATURATE_DIR)/gates.log | head -20; \
	if $(call saturate_passed,$(SATURATE_DIR)/gates.log); then \
	    echo "saturate-gates: BENCH PASS on $(SATURATE_NETLIST)"; \
	else \
	    echo "saturate-gates: failed (exit $$status), see $(SATURATE_DIR)/gates.log"; exit 1; \
	fi

# ------------------------------------------------------------------
# Mutants of the saturation and clear logic
# ------------------------------------------------------------------

# Each mutant is applied to its own copy of the RTL and must
# fail the run with the error given here. A mutant that does not apply,
# or a run that never reaches the checks, fails the target.
SATURATE_MUTANTS := none fffffe wrong_counter clear_kept flag_kept version_01 clear_event

SATURATE_SYMPTOM_none          := PARITY_ERRORS after event 3 reads 000000
SATURATE_SYMPTOM_fffffe        := PARITY_ERRORS after event 2 reads fffffe, expected ffffff
SATURATE_SYMPTOM_wrong_counter := OVERRUNS after event 3 reads 000000
SATURATE_SYMPTOM_clear_kept    := PARITY_ERRORS after CNT_CLEAR reads ffffff
SATURATE_SYMPTOM_flag_kept     := after CNT_CLEAR and one event reads 000000
SATURATE_SYMPTOM_version_01    := register 01 reads 01, expected 02
SATURATE_SYMPTOM_clear_event   := OVERRUNS holds 000001 after a CNT_CLEAR that met an event count of 1

SATURATE_BAD_DIR := $(SATURATE_DIR)/bad

saturate-bad: $(RTL_FILES) $(SATURATE_TB) $(SATURATE_MUTANTS:%=tests/cases/saturate_%.patch)
	@mkdir -p $(SATURATE_BAD_DIR)
	@$(foreach mutant,$(SATURATE_MUTANTS), \
	    copy=$(SATURATE_BAD_DIR)/$(mutant); rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$copy -p0 \
	        < tests/cases/saturate_$(mutant).patch > $$copy/patch.log 2>&1 \
	        || { echo "saturate-bad: $(mutant) does not apply, see $$copy/patch.log"; exit 1; }; \
	    $(call saturate_run,$(addprefix $$copy/,$(RTL_FILES))) > $$copy/run.log 2>&1; \
	    if grep -q '^NOTE saturate_tb' $$copy/run.log && tail -n 1 $$copy/run.log | grep -q '^BENCH FAIL$$' \
	        && grep -q '^ERROR .*$(SATURATE_SYMPTOM_$(mutant))' $$copy/run.log; then \
	        echo "saturate-bad: $(mutant) fails, as it must: $$(grep -m 1 '^ERROR .*$(SATURATE_SYMPTOM_$(mutant))' $$copy/run.log)"; \
	    else \
	        echo "saturate-bad: $(mutant) not caught as expected, see $$copy/run.log"; exit 1; \
	    fi;)
	@echo "saturate-bad: all $(words $(SATURATE_MUTANTS)) mutants fail"

.PHONY: saturate-rtl saturate-gates saturate-bad
