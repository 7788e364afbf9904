# ------------------------------------------------------------------
# power.mk
# Idle, typical and virus power on a final netlist
# ------------------------------------------------------------------

POWER_NETLIST ?= build/eco$(GRADE_SUFFIX)/final.v
POWER_SPEF    ?= build/views$(GRADE_SUFFIX)/spef/chicory_typ.spef
POWER_DIR     ?= build/power$(GRADE_SUFFIX)
POWER_SEED    ?= 1

POWER_STAMPS  := $(POWER_DIR)/stamps
POWER_BENCH   := $(shell sed -e '/^\/\//d' tb/bench.f)
POWER_SCRIPTS := checks/power.tcl flow/platform.tcl $(SDC_FILES)
POWER_PARTS    = python3 checks/power_parts.py --netlist $(POWER_NETLIST)

# The netlist and SPEF enter through stamps only, so that a power run
# never starts a layout or ECO rule that can remake them.
$(POWER_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@echo "$(STAMP_VALUES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_STAMPS)/design.sum: STAMP_INPUTS = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SCRIPTS)
$(POWER_STAMPS)/design.sum: STAMP_VALUES = $(TOP) $(GRADE)

# ------------------------------------------------------------------
# Gate-level runs
# ------------------------------------------------------------------

# The dump goes through a pipe, where the window is cut at its close
# and the core clock checked, and is stored compressed. Opening the
# pipe once after the run releases a reader that never saw a writer.
#
# power_run WORKLOAD, top, sources, plusargs
define power_run
$(POWER_STAMPS)/$(1).sum: STAMP_INPUTS = $(POWER_NETLIST) $(KIT_MODELS) $(3) checks/power_window.sv checks/vcd_window.awk tools/tools.mk
$(POWER_STAMPS)/$(1).sum: STAMP_VALUES = $(2) $(4) $(CORE_PERIOD) $(POWER_SEED)

$(POWER_DIR)/$(1).vcd.gz: $(POWER_STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	@rm -f $(POWER_DIR)/$(1).pipe $$@.part
	@mkfifo $(POWER_DIR)/$(1).pipe
	@echo "power: $(1) on $(POWER_NETLIST), log $(POWER_DIR)/$(1)_sim.log"
	@{ awk -v clock=clk -v period=$(CORE_PERIOD) -f checks/vcd_window.awk < $(POWER_DIR)/$(1).pipe \
	      2> $(POWER_DIR)/$(1)_window.log | gzip -1 > $$@.part; } & reader=$$$$!; \
	start=$$$$(date +%s); \
	$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL +define+POWER_$(shell echo $(1) | tr a-z A-Z) $(POWER_NETLIST) $(3) checks/power_window.sv,$(2),--seed $(POWER_SEED) $(4) +period_ns=$(CORE_PERIOD) +vcd=$(POWER_DIR)/$(1).pipe) \
	    > $(POWER_DIR)/$(1)_sim.log 2>&1; status=$$$$?; \
	exec 3<>$(POWER_DIR)/$(1).pipe; exec 3>&-; \
	wait $$$$reader; cut=$$$$?; \
	rm -f $(POWER_DIR)/$(1).pipe; \
	echo "power: $(1) simulated in $$$$(( $$$$(date +%s) - start )) s"; \
	grep -E '^(FIGURE|ERROR|BENCH)' $(POWER_DIR)/$(1)_sim.log | head -20; \
	cat $(POWER_DIR)/$(1)_window.log; \
	if [ $$$$status -ne 0 ] || ! tail -n 1 $(POWER_DIR)/$(1)_sim.log | grep -q '^BENCH PASS$$$$'; then \
	    echo "power: $(1) run failed (exit $$$$status), see $(POWER_DIR)/$(1)_sim.log"; rm -f $$@.part; exit 1; \
	fi; \
	if [ $$$$cut -ne 0 ]; then echo "power: $(1) dump refused, see $(POWER_DIR)/$(1)_window.log"; rm -f $$@.part; exit 1; fi
	@mv $$@.part $$@

$(POWER_DIR)/$(1)/instances.tsv: $(POWER_DIR)/$(1).vcd.gz $(POWER_STAMPS)/design.sum
	@mkdir -p $$(@D)
	@rm -f $$@
	@POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(TOP) POWER_SDC=constraints/func.sdc POWER_SPEF=$(POWER_SPEF) \
	    POWER_VCD=$$< POWER_SCOPE=$(2)/dut POWER_OUT=$$(@D) $(PNR) checks/power.tcl > $$(@D)/power.log 2>&1; status=$$$$?; \
	grep -E '^power: (activity|FAIL)' $$(@D)/power.log; \
	if [ $$$$status -ne 0 ] || ! grep -q '^power: PASS' $$(@D)/power.log; then \
	    rm -f $$@; echo "power: $(1) failed, see $$(@D)/power.log"; exit 1; \
	fi

power-$(1): $(POWER_DIR)/$(1)/instances.tsv
	@grep -hE '^FIGURE [a-z]+_(from|to)_ns' $(POWER_DIR)/$(1)_sim.log
	@grep -E '^power: (activity|total)' $(POWER_DIR)/$(1)/power.log
	@$(POWER_PARTS) $(1)=$$< | tee $(POWER_DIR)/$(1)/parts.txt
endef

$(eval $(call power_run,idle,idle_tb,checks/idle_tb.sv,))
$(eval $(call power_run,typical,chicory_tb,$(POWER_BENCH),+test=workload))
$(eval $(call power_run,virus,chicory_tb,$(POWER_BENCH),+test=virus))

# The three workloads side by side
power-compare: $(foreach workload,idle typical virus,$(POWER_DIR)/$(workload)/instances.tsv)
	@$(POWER_PARTS) $(foreach workload,idle typical virus,$(workload)=$(POWER_DIR)/$(workload)/instances.tsv)

# ------------------------------------------------------------------
# Refusal
# ------------------------------------------------------------------

# Four cells with activity on three of their fifteen pins: the script
# must refuse them for the share annotated, not fail to read them.
power-bad:
	@mkdir -p $(POWER_DIR)/bad
	@log=$(POWER_DIR)/bad/power.log; \
	if POWER_NETLIST=tests/cases/power_small.v POWER_TOP=power_small POWER_SDC=tests/cases/power_small.sdc \
	    POWER_SPEF=tests/cases/power_small.spef POWER_VCD=tests/cases/power_small_partial.vcd \
	    POWER_SCOPE=power_small_tb/dut POWER_OUT=$(POWER_DIR)/bad $(PNR) checks/power.tcl > $$log 2>&1; then \
	    grep '^power:' $$log; echo "power script passed activity on a few pins"; exit 1; \
	elif grep -E '^power: FAIL, activity on [0-9.]+% of the pins, fewer than 95%' $$log; then \
	    echo "power script refused activity on a few pins, as it must"; \
	else \
	    grep '^power:' $$log; echo "power script stopped before its verdict on the few pins, see $$log"; exit 1; \
	fi

.PHONY: power-idle power-typical power-virus power-compare power-bad
