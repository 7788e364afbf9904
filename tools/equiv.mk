# ------------------------------------------------------------------
# equiv.mk
# Equivalence of the last placed netlist with the RTL
# ------------------------------------------------------------------

# Included by the Makefile, which gives TOP, RTL_FILES, SLOW_LIBS,
# BUILD and the netlist to prove as EQUIV_NETLIST.

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1200

# Pads are modelled in tools/, so only cells and SRAMs come as Liberty.
EQUIV_LIBS    := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
EQUIV_BOXES   := sg13g2_IOPadInOut4mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
EQUIV_IGNORED := sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
EQUIV_CLOCKS  := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)
EQUIV_STAGES  := $(BUILD)/synth/stages

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# ------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) $(DESIGN_JSON) tools/equiv_pads.v tools/equiv_boxes.v tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) --all-boxes \
	    -o $@ --findings $(EQUIV_DIR)/in/findings.txt tools/equiv_pads.v tools/equiv_boxes.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { grep -E 'ERROR' $(EQUIV_DIR)/ref.log; exit 1; }

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST) tools/equiv_job.tmpl
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp tools/equiv_pads.v $(EQUIV_DIR)/in/equiv_pads.v
	rm -rf $(EQUIV_DIR)/in/stages
	$(if $(wildcard $(EQUIV_STAGES)/*),cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages)
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(abspath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@IGNORED@|$(call quoted_list,$(EQUIV_IGNORED))|" \
	    -e "s|@HINTS@|$(if $(wildcard $(EQUIV_STAGES)/*),hints: ['in/stages'])|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.tmpl > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict' eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	    if [ $$status -ne 0 ]; then grep -E 'difference|suspect|REJECTED|UNCHECKABLE' eqcheck.out | head -8; \
	        echo "equivalence: eqcheck exited with $$status"; exit 1; fi

.PHONY: equiv

# ------------------------------------------------------------------
# Synthesis netlist
# ------------------------------------------------------------------

# The same proof on the netlist that sign-off's own RTL check compares
# register by register, where a few of its points rest on simulation.
equiv-synth: $(NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(NETLIST) EQUIV_DIR=$(BUILD)/equiv_synth

.PHONY: equiv-synth

# ------------------------------------------------------------------
# Clock gating against the ungated RTL
# ------------------------------------------------------------------

# The golden is the RTL of the commit that folded release 2.1 in, before
# any clock gate, with the reset-crossing mend of the APB handshake
# written into it without gates (tools/equiv_gating_golden.patch). Each
# register of the gated synthesis must match its twin there, so no
# gate's enable is narrower than the loads it covers.
GATING_GOLDEN_COMMIT ?= 6369776
GATING_GOLDEN_PATCH  ?= tools/equiv_gating_golden.patch
GATING_DIR           := $(BUILD)/equiv_gating
GATING_GOLDEN_RTL    := $(GATING_DIR)/golden

$(GATING_DIR)/in/ref.v: $(DESIGN_JSON) tools/equiv_pads.v tools/equiv_boxes.v tools/equiv.mk $(GATING_GOLDEN_PATCH)
	@mkdir -p $(@D) $(GATING_GOLDEN_RTL)
	rm -rf $(GATING_GOLDEN_RTL)/rtl
	git archive $(GATING_GOLDEN_COMMIT) rtl | tar -x -C $(GATING_GOLDEN_RTL)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GATING_GOLDEN_RTL) -p0 < $(GATING_GOLDEN_PATCH) > $(GATING_DIR)/golden_patch.log 2>&1 \
	    || { cat $(GATING_DIR)/golden_patch.log; exit 1; }
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) --all-boxes \
	    -o $@ --findings $(GATING_DIR)/in/findings.txt tools/equiv_pads.v tools/equiv_boxes.v \
	    $(addprefix $(GATING_GOLDEN_RTL)/rtl/,$(notdir $(RTL_FILES))) > $(GATING_DIR)/ref.log 2>&1 || { grep -E 'ERROR' $(GATING_DIR)/ref.log; exit 1; }

# Gates whose enables rest on an SRAM holding its output between reads,
# or on states that only a reset excludes, cannot be proved with the
# macros as boxes and free start states. They are held open in the
# proof's copy of the netlist, so the proof covers everything around
# them, and their enables rest on the enable probe of every bench run.
GATING_OPEN ?= $(shell sed -e 's/\#.*//' tools/equiv_gating_open.txt)

# The proof's own synthesis leaves out the reset term of every gate
# (GATING_PROOF), which eqcheck cannot take as part of an enable. That
# term only opens a gate while its registers are held in reset.
GATING_NETLIST := $(GATING_DIR)/synth/$(TOP).v

$(GATING_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	SYNTH_DEFINES=GATING_PROOF LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(WIRE_LEFS)" \
	    $(SYNTH) $@ $(GATING_DIR)/synth/cells.txt constraints/func.sdc $(TOP) $(RTL_FILES) > $(GATING_DIR)/synth.log 2>&1 \
	    || { tail -20 $(GATING_DIR)/synth.log; exit 1; }

equiv-gating: $(GATING_DIR)/in/ref.v $(GATING_NETLIST) tools/equiv_gating.tmpl tools/equiv_gating_open.txt
	awk -v open="$(GATING_OPEN)" 'BEGIN { n = split(open, names, " ") } \
	    /^ *sg13g2_slgcp/ { held = 0; for (i = 1; i <= n; i++) if (index($$2, names[i]) > 0) held = 1; if (held) count++ } \
	    held && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b1)"); held = 0 } { print } \
	    END { print "// " count+0 " gates held open" > "/dev/stderr" }' $(GATING_NETLIST) > $(GATING_DIR)/in/net.v \
	    2> $(GATING_DIR)/open.log
	@echo "equiv-gating: $$(cat $(GATING_DIR)/open.log | tr -d '/')"
	cp tools/equiv_pads.v $(GATING_DIR)/in/equiv_pads.v
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(abspath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv_gating.tmpl > $(GATING_DIR)/job.yaml
	cd "$$(realpath $(GATING_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict' eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	    if [ $$status -ne 0 ]; then grep -E 'difference|suspect|REJECTED|UNCHECKABLE' eqcheck.out | head -8; \
	        echo "equiv-gating: eqcheck exited with $$status"; exit 1; fi

.PHONY: equiv-gating

# The proof must refuse the holding register gated by the low-byte read
# alone, which misses CNT_CLEAR (finding G3). A copy of the RTL with that
# gate is synthesized and proved in a folder of its own, and only a
# verdict of difference passes, never a crash or no answer. The slot
# gate on start alone (G2, tests/cases/gating_slot_start.patch, make
# equiv-gating-bad GATING_BAD_PATCH=... EQUIV_WALL_S=3600 EQUIV_THREADS=8)
# is refused only after about 43 minutes, and stays out of CI.
GATING_BAD_BUILD   := build/gating_bad
GATING_BAD_PATCH   ?= tests/cases/gating_holding_snapshot.patch
GATING_BAD_JSON    := $(GATING_BAD_BUILD)/design.json
GATING_BAD_LOG     := $(GATING_BAD_BUILD)/equiv_gating.log
GATING_BAD_VERDICT := Verdict: NOT-EQUIVALENT (exit 1)

equiv-gating-bad: $(RTL_FILES) $(DESIGN_JSON) $(GATING_BAD_PATCH)
	@rm -rf $(GATING_BAD_BUILD)/rtl; mkdir -p $(GATING_BAD_BUILD); cp -r rtl $(GATING_BAD_BUILD)/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GATING_BAD_BUILD) -p0 \
	    < $(GATING_BAD_PATCH) > $(GATING_BAD_BUILD)/patch.log 2>&1 \
	    || { echo "equiv-gating-bad: $(GATING_BAD_PATCH) does not apply, see $(GATING_BAD_BUILD)/patch.log"; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(GATING_BAD_BUILD) $(GATING_BAD_JSON)
	@$(MAKE) --no-print-directory DESIGN_JSON=$(GATING_BAD_JSON) BUILD=$(GATING_BAD_BUILD) equiv-gating \
	    > $(GATING_BAD_LOG) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qxF '$(GATING_BAD_VERDICT)' $(GATING_BAD_LOG); then \
	    tail -20 $(GATING_BAD_LOG); \
	    echo "equiv-gating-bad: the proof gave no difference for the narrowed gate of $(GATING_BAD_PATCH), see $(GATING_BAD_LOG)"; exit 1; \
	fi
	@grep -E '^equiv-gating: ' $(GATING_BAD_LOG); grep -xF '$(GATING_BAD_VERDICT)' $(GATING_BAD_LOG)
	@echo "equiv-gating-bad: the narrowed gate of $(GATING_BAD_PATCH) refused, as it must"

.PHONY: equiv-gating-bad
