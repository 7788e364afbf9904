# ------------------------------------------------------------------
# Makefile
# Chip build from RTL to placed layout
# ------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := place

DESIGN_JSON    ?= design.json
SIGNOFF_CONFIG ?= signoff/chicory.toml
THREADS        ?= 8
BUILD          := build/chicory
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

SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl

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
$(eval $(call stage,5_scan_stitch,scan_stitch,$(BUILD)/4_global_place.odb))
$(eval $(call stage,6_detail_place,detail_place,$(BUILD)/5_scan_stitch.odb))

floorplan: $(BUILD)/1_floorplan.odb
	@grep -E '^floorplan:' $(LOGS)/floorplan.log

pdn: $(BUILD)/3_pdn.odb

place: $(BUILD)/6_detail_place.odb
	@grep -E '^scan_stitch:' $(LOGS)/scan_stitch.log
	@grep -E '^worst slack|^tns' $(LOGS)/detail_place.log

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_detail_place.def --out $(BUILD)/early -j $(THREADS)

FLOORPLAN_CHECK = python3 checks/floorplan_check.py --settings flow/settings.tcl

check-floorplan: $(BUILD)/6_detail_place.odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/6_detail_place.def --chains $(BUILD)/scan_chains.txt

# The check must refuse a floorplan with a bank turned away from its channel.
check-floorplan-bad:
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad_bank.def --only macros,notch; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    echo "floorplan check refused the bad floorplan, as it must"; \
	fi

ci: early check-floorplan check-floorplan-bad

# ------------------------------------------------------------------
# Other parts
# ------------------------------------------------------------------

-include model/model.mk
-include tb/bench.mk

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan pdn place early check-floorplan check-floorplan-bad ci versions clean FORCE
