# ------------------------------------------------------------------
# patch.mk
# Release 2.1 RTL and testbench on a patched copy
# ------------------------------------------------------------------

# Read after tb/bench.mk, whose runs and period are used here.
ifndef BENCH_TESTS
$(error eco/patch.mk needs BENCH_TESTS from tb/bench.mk, read it after that file)
endif

PATCHED_DIR ?= build/patched$(GRADE_SUFFIX)
$(if $(PATCHED_DIR),,$(error PATCHED_DIR is empty))

PATCHED_STAMPS := $(PATCHED_DIR)/stamps
PATCHED_LOGS   := $(PATCHED_DIR)/logs
PATCHED_JSON   := $(PATCHED_DIR)/design.json
SOURCE_JSON    := design$(GRADE_SUFFIX).json

# Both patches name their files from the repository root without a
# prefix (diff -u rtl/apb_regs.sv ...), so they apply with -p0.
RTL_PATCH       := eco/rtl_2_1.patch
TB_PATCH        := $(wildcard eco/tb_2_1.patch)
RTL_PATCH_STRIP := 0
TB_PATCH_STRIP  ?= 0

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

$(PATCHED_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@echo "$(STAMP_VALUES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# Paths under rtl/ and tb/ move into the copy. The saturation test
# deposits into the counters, so it runs in a bench of its own
# (eco/saturate.mk) and the bench's runs stay as they are.
PATCHED_PLUSARGS :=

PATCH_JSON = import json, sys; \
    source, folder, extra = sys.argv[1], sys.argv[2], sys.argv[3:]; \
    moved = lambda path: folder + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
    design = json.load(open(source)); \
    design["files"] = [moved(path) for path in design["files"]]; \
    design["inc"] = [moved(path) for path in design.get("inc", [])]; \
    design["model"] = moved(design["model"]); \
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
    design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]; \
    design["bench"]["plusargs"] += extra; \
    print(json.dumps(design, indent=2))

# A hunk that needs fuzz, or a patch already applied, fails the copy.
PATCH_APPLY = patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(PATCHED_DIR)

$(PATCHED_STAMPS)/patched.sum: STAMP_INPUTS = $(SOURCE_JSON) $(wildcard rtl/* tb/*) $(RTL_PATCH) $(TB_PATCH) eco/patch.mk
$(PATCHED_STAMPS)/patched.sum: STAMP_VALUES = $(PATCHED_DIR) $(TB_PATCH_STRIP)

$(PATCHED_JSON): $(PATCHED_STAMPS)/patched.sum
	rm -rf $(PATCHED_DIR)/rtl $(PATCHED_DIR)/tb $(PATCHED_DIR)/bench.f $@
	cp -r rtl tb $(PATCHED_DIR)/
	@python3 -c '$(PATCH_JSON)' $(SOURCE_JSON) $(PATCHED_DIR) $(PATCHED_PLUSARGS) > $@.new

	$(PATCH_APPLY) -p$(RTL_PATCH_STRIP) < $(RTL_PATCH)
	$(if $(TB_PATCH),$(PATCH_APPLY) -p$(TB_PATCH_STRIP) < $(TB_PATCH))

	sed -e '/^\/\//!s|^tb/|$(PATCHED_DIR)/tb/|' $(PATCHED_DIR)/tb/bench.f > $(PATCHED_DIR)/bench.f
	mv $@.new $@

patched: $(PATCHED_JSON)

# ------------------------------------------------------------------
# Bench runs on the copy
# ------------------------------------------------------------------

PATCHED_RTL_FILES := $(patsubst rtl/%,$(PATCHED_DIR)/rtl/%,$(RTL_FILES))
PATCHED_BENCH     := $(PATCHED_DIR)/bench
PATCHED_TESTS     := $(BENCH_TESTS)

$(PATCHED_BENCH)/resets.log: BENCH_START = $(SIM_RANDOM_START)

$(PATCHED_BENCH)/%.log: $(PATCHED_JSON)
	@mkdir -p $(@D)
	-$(call simulate,$(KIT_MODELS),+define+FUNCTIONAL $(BENCH_START) $(PATCHED_RTL_FILES) -f $(PATCHED_DIR)/bench.f,chicory_tb,--seed $(BENCH_SEED) +test=$* +period_ns=$(BENCH_PERIOD)) > $@ 2>&1

patched-bench: $(PATCHED_TESTS:%=$(PATCHED_BENCH)/%.log)
	@for log in $^; do printf '%-12s %s\n' $$(basename $$log .log) "$$(tail -n 1 $$log)"; done
	@failed=$$(for log in $^; do tail -n 1 $$log | grep -q '^BENCH PASS' || echo $$log; done); \
	if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi

# ------------------------------------------------------------------
# Reference netlist of the change
# ------------------------------------------------------------------

# Synthesized as the chip is, so that the metal change can be proved
# against it. Its stamp holds the copied RTL and not the description,
# so a change of the bench alone leaves the netlist.
PATCHED_NETLIST := $(PATCHED_DIR)/synth/$(TOP).v

$(PATCHED_STAMPS)/synth.sum: STAMP_INPUTS = $(PATCHED_RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SLOW_LIBS)
$(PATCHED_STAMPS)/synth.sum: STAMP_VALUES = $(TOP)
$(PATCHED_STAMPS)/synth.sum: $(PATCHED_JSON)

$(PATCHED_NETLIST): $(PATCHED_STAMPS)/synth.sum
	@mkdir -p $(@D) $(PATCHED_LOGS)
	LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(WIRE_LEFS)" \
	    $(SYNTH) $@ $(PATCHED_DIR)/synth/cells.txt constraints/func.sdc $(TOP) $(PATCHED_RTL_FILES) \
	    > $(PATCHED_LOGS)/synth.log 2>&1 || { tail -20 $(PATCHED_LOGS)/synth.log; exit 1; }
	@grep -E '^synthesis:|FLOW-040' $(PATCHED_LOGS)/synth.log

patched-synth: $(PATCHED_NETLIST)

.PHONY: patched patched-bench patched-synth
