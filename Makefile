# ------------------------------------------------------------------
# Makefile
# Chip build from RTL to placed layout
# ------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := place

DESIGN_JSON    ?= design.json
THREADS        ?= 8

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# 133 is the released chip. Another grade has its own core period in
# constraints/grade_NNN.sdc, its own build folders and sign-off files.
GRADE ?= 133
export GRADE

GRADE_SUFFIX   := $(if $(filter 133,$(GRADE)),,_$(GRADE))
GRADE_SDC      := constraints/grade_$(GRADE).sdc
CORE_PERIOD    := $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3}' $(GRADE_SDC) 2>/dev/null)
$(if $(CORE_PERIOD),,$(error grade $(GRADE): $(GRADE_SDC) sets no core_period))

SIGNOFF_CONFIG ?= signoff/chicory$(GRADE_SUFFIX).toml
BUILD          := build/chicory$(GRADE_SUFFIX)
STAMPS         := $(BUILD)/stamps
LOGS           := $(BUILD)/logs

include tools/tools.mk

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

json_key = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")).get("$(1)"); print(" ".join(value) if isinstance(value, list) else value or "")' 2>/dev/null)

TOP       := $(or $(call json_key,top),chicory)
RTL_FILES := $(call json_key,files)

KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# The flow platform's copy of a view comes first, as in flow/platform.tcl.
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(3)) $(KIT)/$(2)/$(3))

SLOW_LIBS := $(call view,lib,sg13g2_stdcell/lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
             $(call view,lib,sg13g2_io/lib,sg13g2_io_slow_1p08V_3p0V_125C.lib) \
             $(foreach sram,$(SRAMS),$(call view,lib,sg13g2_sram/lib,$(sram)_slow_1p08V_125C.lib))
WIRE_LEFS := $(call view,lef,sg13g2_stdcell/lef,sg13g2_tech.lef) \
             $(call view,lef,sg13g2_stdcell/lef,sg13g2_stdcell.lef)

SDC_FILES := $(filter-out constraints/grade_%,$(wildcard constraints/*.sdc)) $(GRADE_SDC)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl $(wildcard flow/settings_$(GRADE).tcl)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage's stamp holds the sums of its inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@echo "$(STAMP_VALUES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

NETLIST := $(BUILD)/synth/$(TOP).v

$(STAMPS)/synth.sum: STAMP_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SLOW_LIBS)
$(STAMPS)/synth.sum: STAMP_VALUES = $(TOP)

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D) $(LOGS)
	LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(WIRE_LEFS)" \
	    $(SYNTH) $@ $(BUILD)/synth/cells.txt constraints/func.sdc $(TOP) $(RTL_FILES) > $(LOGS)/synth.log 2>&1
	@grep -E '^synthesis:|FLOW-040' $(LOGS)/synth.log

synth: $(NETLIST)

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

export BUILD_DIR := $(BUILD)
export NETLIST
export SDC_FILE  := constraints/func.sdc
export TEST_SDC_FILE := constraints/shift.sdc

# stage NAME, script, input
define stage
$(STAMPS)/$(1).sum: STAMP_INPUTS = flow/$(2).tcl $(FLOW_COMMON) $(SDC_FILES) $(3)
$(STAMPS)/$(1).sum: $(3)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	$(PNR) flow/$(2).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_scan_swap,scan_swap,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_pdn,pdn,$(BUILD)/2_scan_swap.odb))
$(eval $(call stage,4_global_place,global_place,$(BUILD)/3_pdn.odb))
$(eval $(call stage,4_spares,spares,$(BUILD)/4_global_place.odb))
$(eval $(call stage,5_scan_stitch,scan_stitch,$(BUILD)/4_spares.odb))
$(eval $(call stage,6_detail_place,detail_place,$(BUILD)/5_scan_stitch.odb))

$(eval $(call stage,7_cts,cts,$(BUILD)/6_detail_place.odb))
$(eval $(call stage,8_global_route,global_route,$(BUILD)/7_cts.odb))
$(eval $(call stage,8_scan_hold,scan_hold,$(BUILD)/8_global_route.odb))
$(eval $(call stage,9_detail_route,detail_route,$(BUILD)/8_scan_hold.odb))
$(eval $(call stage,final,finish,$(BUILD)/9_detail_route.odb))

floorplan: $(BUILD)/1_floorplan.odb
	@grep -E '^floorplan:' $(LOGS)/floorplan.log

pdn: $(BUILD)/3_pdn.odb

place: $(BUILD)/6_detail_place.odb
	@grep -E '^scan_stitch:' $(LOGS)/scan_stitch.log
	@grep -E '^worst slack|^tns' $(LOGS)/detail_place.log

cts: $(BUILD)/7_cts.odb
	@grep -E '^cts:|^worst slack|^tns' $(LOGS)/cts.log

global_route: $(BUILD)/8_global_route.odb
	@grep -E '^global_route:|GRT-9010|^worst slack|^tns' $(LOGS)/global_route.log

scan_hold: $(BUILD)/8_scan_hold.odb
	@grep -E '^worst slack|^tns' $(LOGS)/scan_hold.log

route: $(BUILD)/final.odb
	@grep -E '^worst slack|^tns' $(LOGS)/finish.log

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  := $(KLAYOUT_TECH)/tech/scripts
KIT_KLAYOUT  := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz
DIE_SIZE      = $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(BUILD)/final.def)

# The Activ and GatPoly fill takes about 18 minutes and 21 GB on this
# die. FILL_OPTIONS="-rd no_activ" leaves it out for a quick look, but the
# density rules of sign-off need it.
FILL_OPTIONS ?=

$(STAMPS)/gds.sum: STAMP_INPUTS = flow/gds.py $(BUILD)/final.def
$(STAMPS)/gds.sum: STAMP_VALUES = $(FILL_OPTIONS)
$(STAMPS)/gds.sum: $(BUILD)/final.odb

# Seal ring and the first fill come from the kit's own scripts.
$(BUILD)/filled.gds: $(STAMPS)/gds.sum
	python3 flow/gds.py $(BUILD)/final.def $(BUILD)/merged.gds > $(LOGS)/gds.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BUILD)/merged.gds \
	    -rd output=$(BUILD)/sealed.gds -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) >> $(LOGS)/gds.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ $(FILL_OPTIONS) $(BUILD)/sealed.gds >> $(LOGS)/gds.log 2>&1
	@grep -E '^gds:' $(LOGS)/gds.log

# The kit's fill needs wide open areas, so the windows over the SRAM
# field stay under 25% on Metal2 to Metal5. The own fill adds smaller
# pieces in the windows under 30%, Metal5 over the SRAMs included.
FILL_LEFS := $(foreach sram,$(SRAMS),$(call view,lef,sg13g2_sram/lef,$(sram).lef))

$(STAMPS)/metal_fill.sum: STAMP_INPUTS = flow/metal_fill.py $(BUILD)/filled.gds
$(STAMPS)/metal_fill.sum: $(BUILD)/filled.gds

$(BUILD)/final.gds: $(STAMPS)/metal_fill.sum
	python3 flow/metal_fill.py $(BUILD)/filled.gds $@ $(FILL_LEFS) > $(LOGS)/metal_fill.log 2>&1 \
	    || { tail -8 $(LOGS)/metal_fill.log; exit 1; }
	@grep -E '^metal_fill:' $(LOGS)/metal_fill.log

gds: $(BUILD)/final.gds

# The fill must refuse a die whose Metal2 it may not enter.
fill-bad:
	@mkdir -p $(CHECK_LOGS)
	@python3 tests/cases/fill_blocked.py $(CHECK_LOGS)/fill_blocked.gds
	@if python3 flow/metal_fill.py $(CHECK_LOGS)/fill_blocked.gds $(CHECK_LOGS)/fill_blocked_out.gds $(FILL_LEFS) \
	        > $(CHECK_LOGS)/fill_bad.log 2>&1 || ! grep -q 'Metal2 .* FAIL' $(CHECK_LOGS)/fill_bad.log \
	        || test -f $(CHECK_LOGS)/fill_blocked_out.gds; then \
	    cat $(CHECK_LOGS)/fill_bad.log; echo "fill passed a die whose Metal2 stays under 25%"; exit 1; \
	else \
	    grep 'Metal2' $(CHECK_LOGS)/fill_bad.log; echo "fill refused the blocked die, as it must"; \
	fi

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_detail_place.def --out $(BUILD)/early -j $(THREADS)

FLOORPLAN_CHECK = python3 checks/floorplan_check.py --settings flow/settings.tcl $(wildcard flow/settings_$(GRADE).tcl)

check-floorplan: $(BUILD)/6_detail_place.odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/6_detail_place.def --chains $(BUILD)/scan_chains.txt

# The check must refuse a floorplan with a bank turned away from its channel.
check-floorplan-bad:
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad_bank.def --only macros,notch; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    echo "floorplan check refused the bad floorplan, as it must"; \
	fi

# Sign-off's supply points must be the grid stage's, which follow the
# die. supply-points-update writes them into the configuration.
SUPPLY_CONFIG := signoff/chicory_common.toml
SUPPLY_BUILT  := $(BUILD)/power_sources.toml

check-supply-points: $(BUILD)/3_pdn.odb
	python3 checks/supply_points.py --config $(SUPPLY_CONFIG) --built $(SUPPLY_BUILT)

check-supply-points-bad:
	@if python3 checks/supply_points.py --config $(SUPPLY_CONFIG) --built tests/cases/supply_points_moved.toml \
	        > $(BUILD)/supply_points_bad.log 2>&1 || ! grep -q 'FAIL IOVDD differs' $(BUILD)/supply_points_bad.log; then \
	    cat $(BUILD)/supply_points_bad.log; echo "supply points passed a point off its pad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/supply_points_bad.log | cut -c1-80; echo "supply points refused a point off its pad, as it must"; \
	fi

supply-points-update: $(BUILD)/3_pdn.odb
	python3 -c 'import re, sys; config, built = sys.argv[1:]; text = open(config).read(); \
	    lines = [line for line in open(built) if line.startswith("sources.")]; \
	    assert len(lines) == 4, "four nets expected"; \
	    text = [text := re.sub(r"(?m)^" + re.escape(line.split(" = ")[0]) + r" = .*$$", line.strip(), text) for line in lines][-1]; \
	    open(config, "w").write(text)' $(SUPPLY_CONFIG) $(SUPPLY_BUILT)
	python3 checks/supply_points.py --config $(SUPPLY_CONFIG) --built $(SUPPLY_BUILT)

.PHONY: check-supply-points check-supply-points-bad supply-points-update

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------

PLACED_STAGE  := 6_detail_place
PLACED_DB     := $(BUILD)/$(PLACED_STAGE).odb
EQUIV_NETLIST := $(BUILD)/$(PLACED_STAGE).v
SCAN_CHAINS   := $(BUILD)/scan_chains.txt
CHECK_LOGS    := $(BUILD)/checks
MODES         := func mbist shift

KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

include tools/equiv.mk

# The proof of the synthesis netlist (equiv-synth) names that netlist
# here, which keeps its own rule.
ifneq ($(EQUIV_NETLIST),$(NETLIST))
$(EQUIV_NETLIST): $(PLACED_DB) flow/netlist.tcl
	STAGE=$(PLACED_STAGE) $(PNR) flow/netlist.tcl > $(LOGS)/netlist.log 2>&1 || { tail -20 $(LOGS)/netlist.log; exit 1; }
endif

# Sign-off groups that need only the sources
check-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_sources -j $(THREADS)

# Every mode's constraints on the placed chip. A warning of the timer
# while the SDC is read names an object that matches nothing.
check-placed: $(PLACED_DB)
	@mkdir -p $(CHECK_LOGS)
	@for mode in $(MODES); do \
	    log=$(CHECK_LOGS)/placed_$$mode.log; \
	    PLACED_DB=$(PLACED_DB) CHECK_SDC=constraints/$$mode.sdc $(PNR) checks/placed_check.tcl > $$log 2>&1; status=$$?; \
	    unmatched=$$(sed -n '/^placed_check: reading/,/^placed_check: constraints read/p' $$log | grep -c 'STA-'); \
	    grep -E '^placed_check: (FAIL|PASS)|STA-' $$log | sed "s/^/$$mode: /"; \
	    grep -q '^placed_check: PASS' $$log || status=1; \
	    if [ $$status -ne 0 ] || [ $$unmatched -ne 0 ]; then echo "$$mode: placed check failed, see $$log"; exit 1; fi; \
	done

# The check must refuse a stray constraint and an endpoint without one.
check-placed-bad: $(PLACED_DB)
	@mkdir -p $(CHECK_LOGS)
	@log=$(CHECK_LOGS)/placed_bad.log; \
	PLACED_DB=$(PLACED_DB) CHECK_SDC=tests/cases/placed_check_bad.sdc $(PNR) checks/placed_check.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'STA-0366' $$log && grep -q 'unconstrained endpoint in_ready' $$log; then \
	    echo "placed check refused the bad constraints, as it must"; \
	else \
	    echo "placed check passed bad constraints, see $$log"; exit 1; \
	fi

# Scan flush through every chain of the placed netlist
scan_lengths = $$(awk '{printf "+length_%d=%d ", $$2, $$4}' $(1))

check-scan: $(EQUIV_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_LOGS)
	@flops=$$(grep -c '^ sg13g2_sdfrbp' $(EQUIV_NETLIST)); \
	chained=$$(awk '{sum += $$4} END {print sum}' $(SCAN_CHAINS)); \
	echo "scan_shift: $$chained of $$flops scan flops in chains"; \
	[ "$$flops" -eq "$$chained" ] || { echo "scan_shift: chains leave out flops"; exit 1; }
	@$(call simulate,$(KIT_MODELS),$(EQUIV_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,$(call scan_lengths,$(SCAN_CHAINS))) \
	    > $(CHECK_LOGS)/scan_shift.log 2>&1; status=$$?; \
	grep -E '^scan_shift:|ERROR' $(CHECK_LOGS)/scan_shift.log; \
	grep -q '^scan_shift: PASS' $(CHECK_LOGS)/scan_shift.log && exit $$status; exit 1

# The flush must fail where one chain is taken a flop shorter than built.
check-scan-bad: $(EQUIV_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_LOGS)
	@awk '$$2 == 3 {$$4 = $$4 - 1} {print}' $(SCAN_CHAINS) > $(CHECK_LOGS)/scan_chains_short.txt
	@if $(call simulate,$(KIT_MODELS),$(EQUIV_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,$(call scan_lengths,$(CHECK_LOGS)/scan_chains_short.txt)) \
	    > $(CHECK_LOGS)/scan_shift_bad.log 2>&1 || ! grep -q 'chain 3 after' $(CHECK_LOGS)/scan_shift_bad.log; then \
	    echo "scan flush passed a wrong chain length"; exit 1; \
	else \
	    echo "scan flush refused the wrong chain length, as it must"; \
	fi

# Reset from an unknown state, on the RTL and the synthesized netlist
check-reset: $(NETLIST)
	@mkdir -p $(CHECK_LOGS)
	@for design in rtl synth; do \
	    sources="$(RTL_FILES)"; [ $$design = synth ] && sources=$(NETLIST); \
	    $(call simulate,$(KIT_MODELS),$$sources checks/reset_x_tb.sv,reset_x_tb,+core_period_ns=$(CORE_PERIOD)) > $(CHECK_LOGS)/reset_x_$$design.log 2>&1; status=$$?; \
	    grep -E '^reset_x:|ERROR' $(CHECK_LOGS)/reset_x_$$design.log | tail -4 | sed "s/^/$$design: /"; \
	    grep -q '^reset_x: PASS' $(CHECK_LOGS)/reset_x_$$design.log || status=1; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The check must see unknown outputs where presetn is never asserted.
check-reset-bad:
	@mkdir -p $(CHECK_LOGS)
	@if $(call simulate,$(KIT_MODELS),$(RTL_FILES) checks/reset_x_tb.sv,reset_x_tb,+presetn_ns=0 +core_period_ns=$(CORE_PERIOD)) \
	    > $(CHECK_LOGS)/reset_x_bad.log 2>&1 || ! grep -q 'unknown control output' $(CHECK_LOGS)/reset_x_bad.log; then \
	    echo "reset check passed a chip without APB reset"; exit 1; \
	else \
	    echo "reset check saw unknown outputs without APB reset, as it must"; \
	fi

# ------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------

# Each grade's design description and sign-off modes follow its core
# period. grade-files writes them, and grade-check fails where one of
# the committed files no longer does.
GRADES := 133 150

grade-files:
	python3 flow/grade.py $(GRADES)

grade-check:
	python3 flow/grade.py --check $(GRADES)

# The check must refuse a grade's description with the other period.
grade-check-bad:
	@mkdir -p $(BUILD)
	@if python3 flow/grade.py --check 150 --against design_150.json tests/cases/design_150_slow.json > $(BUILD)/grade_bad.log 2>&1 \
	        || ! grep -q 'tests/cases/design_150_slow.json FAIL' $(BUILD)/grade_bad.log; then \
	    cat $(BUILD)/grade_bad.log; echo "grade check passed a description with the 133 MHz period"; exit 1; \
	else \
	    grep FAIL $(BUILD)/grade_bad.log; echo "grade check refused the description with the 133 MHz period, as it must"; \
	fi

.PHONY: grade-files grade-check grade-check-bad

ci: grade-check grade-check-bad check-sources check-placed check-placed-bad equiv equiv-synth early check-floorplan check-floorplan-bad \
    check-scan check-scan-bad check-reset check-reset-bad pads-bad fill-bad antenna-strict-bad \
    check-spare-reach check-spare-reach-bad check-spare-area check-spare-area-bad \
    check-supply-points check-supply-points-bad spots-bad power-bad saturate-rtl saturate-bad \
    equiv-gating equiv-gating-bad enable-check enable-check-bad bench-link-bad bench-reset-skew bench-reset-skew-bad

.PHONY: check-sources check-placed check-placed-bad check-scan check-scan-bad check-reset check-reset-bad

# ------------------------------------------------------------------
# Routed layout checks
# ------------------------------------------------------------------

# Worst paths by class, at a stage's database with the flow's estimate,
# or with sign-off's parasitics from CLASS_SPEF_DIR
CLASS_DB       ?= $(BUILD)/8_global_route.odb
CLASS_SPEF_DIR ?=

path-classes:
	@test -f $(CLASS_DB) || { echo "path-classes: $(CLASS_DB) not found"; exit 1; }
	CLASS_DB=$(CLASS_DB) CLASS_SPEF_DIR=$(CLASS_SPEF_DIR) $(PNR) checks/path_classes.tcl 2>&1 | grep '^path_classes:'

.PHONY: path-classes

# Clock insertion at each corner, on the routed layout
CLOCK_CHECK = $(PNR) checks/clock_insertion.tcl

check-clock: $(BUILD)/final.odb
	@for corner in slow fast; do \
	    CHECK_DB=$(BUILD)/final.odb CHECK_CORNER=$$corner CHECK_SDC=$(SDC_FILE) $(CLOCK_CHECK) > $(LOGS)/clock_$$corner.log 2>&1; \
	    status=$$?; grep -E '^clock_insertion:' $(LOGS)/clock_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The check must refuse a clock network that is 60% slower.
check-clock-bad: $(BUILD)/final.odb
	@if CHECK_DB=$(BUILD)/final.odb CHECK_CORNER=slow CHECK_SDC=tests/cases/clock_insertion_slow.sdc \
	        $(CLOCK_CHECK) > $(LOGS)/clock_bad.log 2>&1; then \
	    echo "clock check passed a slow clock network"; exit 1; \
	else \
	    grep -E '^clock_insertion:' $(LOGS)/clock_bad.log; \
	    echo "clock check refused the slow clock network, as it must"; \
	fi

# Static IR drop maps at 1.25 times the virus power
VENV               ?= build/venv
MATPLOTLIB_VERSION := 3.10.8
NUMPY_VERSION      := 2.4.6
VENV_STAMP         := $(VENV)/matplotlib-$(MATPLOTLIB_VERSION)

$(VENV_STAMP):
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet matplotlib==$(MATPLOTLIB_VERSION) numpy==$(NUMPY_VERSION)
	touch $@

venv: $(VENV_STAMP)

IR_LEFS  := $(call view,lef,sg13g2_io/lef,sg13g2_io.lef) $(foreach sram,$(SRAMS),$(call view,lef,sg13g2_sram/lef,$(sram).lef))
IR_CHECK = $(VENV)/bin/python checks/ir_maps.py --pnr "$(PNR)" --db $(BUILD)/final.odb --def $(BUILD)/final.def --lef $(IR_LEFS)

check-ir: $(BUILD)/final.odb | $(VENV_STAMP)
	$(IR_CHECK) --sources $(SIGNOFF_CONFIG) --out $(BUILD)/ir

# Maps at 1.25 times the virus power from the sign-off command's own
# node voltages, which its ir check leaves in its output folder. The
# title names the run, as in IR_RUN="signoff_full_5, route_9".
SIGNOFF_OUT    := build/signoff/chicory$(GRADE_SUFFIX)
IR_VOLTAGES    ?= $(SIGNOFF_OUT)/ir
IR_RUN         ?= sign-off run $(SIGNOFF_OUT)
IR_TITLE_EXTRA ?=

check-ir-virus: | $(VENV_STAMP)
	$(IR_CHECK) --sources $(SIGNOFF_CONFIG) --voltages $(IR_VOLTAGES) --out $(BUILD)/ir_virus \
	    --run "$(IR_RUN)" --title-extra "$(IR_TITLE_EXTRA)"

# The maps stay under build/ until copied into doc/ here, in a commit
# that names their run.
DOC_MAPS := doc/ir$(GRADE_SUFFIX)

maps-update:
	@for map in $(BUILD)/ir_virus/VDD.png $(BUILD)/ir_virus/VSS.png; do \
	    test -s $$map || { echo "maps-update: $$map not found, run check-ir-virus first"; exit 1; }; \
	done
	cp $(BUILD)/ir_virus/VDD.png $(DOC_MAPS)_vdd.png
	cp $(BUILD)/ir_virus/VSS.png $(DOC_MAPS)_vss.png

# The check must refuse a grid fed at one pad a rail, by its verdict
# and not by failing to run.
check-ir-bad: $(BUILD)/final.odb | $(VENV_STAMP)
	@mkdir -p $(BUILD)/ir_bad
	@if $(IR_CHECK) --sources tests/cases/ir_one_pad.toml --out $(BUILD)/ir_bad > $(BUILD)/ir_bad/check.log 2>&1; then \
	    cat $(BUILD)/ir_bad/check.log; echo "IR check passed a grid fed at one pad"; exit 1; \
	elif grep -E '^ir_maps: (VDD|VSS) worst drop .* FAIL,' $(BUILD)/ir_bad/check.log; then \
	    echo "IR check refused the grid fed at one pad, as it must"; \
	else \
	    cat $(BUILD)/ir_bad/check.log; echo "IR check stopped before its verdict on the grid fed at one pad"; exit 1; \
	fi

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

OWN_CHECKS := check-floorplan check-clock check-ir-virus check-scan check-reset

# The own checks run whatever the verdict, and either failing fails.
# The IR ECO's sign-off follows the chip's, since its maps need both
# runs. The saturation bench runs on both final netlists.
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) saturate-chip || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) -k check-ir-eco check-scan-eco saturate-eco || status=1; \
	exit $$status

# The saturation bench on a final netlist, with the counters loaded on
# their flops
FINAL_NETLIST := $(BUILD)/final.v

ifneq ($(EQUIV_NETLIST),$(FINAL_NETLIST))
$(FINAL_NETLIST): $(BUILD)/final.odb flow/netlist.tcl
	STAGE=final $(PNR) flow/netlist.tcl > $(LOGS)/netlist_final.log 2>&1 || { tail -20 $(LOGS)/netlist_final.log; exit 1; }
endif

saturate-chip: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -o $(FINAL_NETLIST) saturate-gates SATURATE_NETLIST=$(FINAL_NETLIST) SATURATE_DIR=$(BUILD)/saturate

.PHONY: check-clock check-clock-bad check-ir check-ir-bad check-ir-virus maps-update signoff saturate-chip venv

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

# doc/layout.png is generated here from the hand-off GDS and committed.
# It reads the GDS as it stands and starts no stage, since a stage
# rule with another BUILD would run the whole flow into that folder.
PICTURE_GDS ?= build/eco$(GRADE_SUFFIX)/final.gds

picture:
	@test -f $(PICTURE_GDS) || { echo "picture: $(PICTURE_GDS) not found"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py -rd gds=$(PICTURE_GDS) \
	    -rd lyp=$(PLATFORM)/sg13g2.lyp -rd out=doc/layout$(GRADE_SUFFIX).png

.PHONY: picture

# doc/gating.png: the clock gates and the flip-flops of their groups
# over the floorplan, generated here from the chip's routed layout and
# committed
GATING_PICTURE_DEF ?= $(BUILD)/final.def

gating-picture: | $(VENV_STAMP)
	@test -f $(GATING_PICTURE_DEF) || { echo "gating-picture: $(GATING_PICTURE_DEF) not found"; exit 1; }
	$(VENV)/bin/python flow/gating_picture.py $(GATING_PICTURE_DEF) --lef $(FILL_LEFS) \
	    --title "Clock gates and their groups, $(GRADE) MHz" --out doc/gating$(GRADE_SUFFIX).png

.PHONY: gating-picture

# doc/spares.png: the spare sites over the floorplan, generated here
# from the IR ECO's layout and committed
SPARE_PICTURE_TITLE ?= Spare sites, $(GRADE) MHz

spare-picture: | $(VENV_STAMP)
	@test -f build/eco$(GRADE_SUFFIX)/final.def || { echo "spare-picture: run make eco first"; exit 1; }
	$(VENV)/bin/python flow/spare_picture.py build/eco$(GRADE_SUFFIX)/final.def --lef $(FILL_LEFS) \
	    --title "$(SPARE_PICTURE_TITLE)" --out doc/spares$(GRADE_SUFFIX).png

.PHONY: spare-picture

# ------------------------------------------------------------------
# Pad list and integration views
# ------------------------------------------------------------------

# Both read the hand-off layout as it stands, the ECO's, and never
# start its stages. Another layout can be named on the command line.
PADS_DEF  ?= build/eco$(GRADE_SUFFIX)/final.def
PADS_LEFS := $(WIRE_LEFS) $(IR_LEFS)
VIEWS_DB  ?= build/eco$(GRADE_SUFFIX)/final.odb
VIEWS_DIR ?= build/views$(GRADE_SUFFIX)
VIEWS_COMMITTED := views$(GRADE_SUFFIX)
VIEW_CORNERS := slow typ fast
VIEW_FILES   := lef/chicory.lef verilog/chicory.v verilog/chicory_pwr.v \
                $(foreach mode,func mbist shift,sdc/chicory_$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),spef/chicory_$(corner).spef lib/chicory_$(corner).lib)

# doc/pads.rst and doc/pads.csv are generated here and committed.
pads:
	@test -f $(PADS_DEF) || { echo "pads: $(PADS_DEF) not found"; exit 1; }
	python3 flow/pad_list.py $(PADS_DEF) --lef $(PADS_LEFS)

# The pad list must refuse a layout with a pad left out and a wire
# across the notch, and name both.
pads-bad:
	@mkdir -p $(CHECK_LOGS)
	@log=$(CHECK_LOGS)/pads_bad.log; \
	if python3 flow/pad_list.py tests/cases/pads_missing.def --lef $(PADS_LEFS) \
	        --rst $(CHECK_LOGS)/pads_bad.rst --csv $(CHECK_LOGS)/pads_bad.csv > $$log 2>&1 \
	        || ! grep -q 'FAIL 92 pads, not 93' $$log || ! grep -q 'FAIL 1 wire shapes lie in the notch' $$log; then \
	    cat $$log; echo "pad list passed a layout with a pad left out or a wire in the notch"; exit 1; \
	else \
	    grep FAIL $$log; \
	    echo "pad list refused the layout with a pad left out and a wire in the notch, as it must"; \
	fi

# One session writes the abstract, netlists, constraints and parasitics,
# then each corner's timing view comes from a session of its own.
views:
	@test -f $(VIEWS_DB) || { echo "views: $(VIEWS_DB) not found"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl > $(VIEWS_DIR)/logs/views.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/views.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_DIR)/logs/timing_$$corner.log; \
	    VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner $(PNR) flow/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep -E '^views: corner|^worst slack' $$log | sed -E "s/^(worst)/views: $$corner \1/"; \
	done
	@cd $(VIEWS_DIR) && find . -type f ! -path './logs/*' | sort | xargs ls -l | awk '{printf "views: %11d %s\n", $$5, $$9}'
	@for view in $(VIEW_FILES); do \
	    test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view missing or empty"; exit 1; }; \
	done
	@sed -i -e '1s|^# generated-by:.*|$(SDC_HEADER)|' $(VIEWS_DIR)/sdc/*.sdc
	@sed -i -e '1s|^/\* generated-by:.*|$(LIB_HEADER)|' $(VIEWS_DIR)/lib/*.lib

# The constraints and timing models are small and committed in views/,
# where sign-off's rebuilt check holds them to the ones just built.
SDC_HEADER := \# Generated by flow/views.tcl (make views) from the routed database of the ECO; do not edit.
LIB_HEADER := /* Generated by flow/views.tcl (make views) from the routed database of the ECO; do not edit. */

views-update: views
	mkdir -p $(VIEWS_COMMITTED)/sdc $(VIEWS_COMMITTED)/lib
	cp $(VIEWS_DIR)/sdc/*.sdc $(VIEWS_COMMITTED)/sdc/
	cp $(VIEWS_DIR)/lib/*.lib $(VIEWS_COMMITTED)/lib/

.PHONY: pads pads-bad views views-update

# ------------------------------------------------------------------
# Other parts
# ------------------------------------------------------------------

-include model/model.mk
-include checks/antenna.mk
-include checks/spares.mk
-include tb/bench.mk
-include checks/power.mk
-include checks/enable.mk
include tb/saturate.mk

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan pdn place cts global_route scan_hold route gds fill-bad early check-floorplan check-floorplan-bad ci versions clean FORCE
include eco/eco.mk
