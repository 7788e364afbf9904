# ------------------------------------------------------------------
# eco.mk
# IR drop ECO on the frozen routed layout
# ------------------------------------------------------------------

ECO_BUILD  ?= build/eco$(GRADE_SUFFIX)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS   := $(ECO_BUILD)/logs

# The GDS target below runs this Makefile again with BUILD set to the
# ECO's folder. That run needs none of these rules, and would see the
# ECO database twice.
ifneq ($(BUILD),$(ECO_BUILD))

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@echo "$(STAMP_VALUES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Wider top straps
# ------------------------------------------------------------------

$(ECO_STAMPS)/ir_eco.sum: STAMP_INPUTS = eco/ir_eco.tcl eco/ir_straps.tcl eco/spots_$(GRADE).tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/final.odb
$(ECO_STAMPS)/ir_eco.sum: $(BUILD)/final.odb

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/ir_eco.sum
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_BUILD) FROZEN_DB=$(BUILD)/final.odb $(PNR) eco/ir_eco.tcl > $(ECO_LOGS)/ir_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/ir_eco.log; exit 1; }
	@grep -E '^ir_eco:' $(ECO_LOGS)/ir_eco.log

eco: $(ECO_BUILD)/final.odb

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The main GDS rule runs on the ECO's DEF, in the ECO's folder, so both
# layouts take the same merge, seal ring and fill. The ECO database is
# taken as it stands there (-o), never remade by the main stages.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds

eco-gds: $(ECO_BUILD)/final.gds

# ------------------------------------------------------------------
# Sign-off and drop maps
# ------------------------------------------------------------------

ECO_CONFIG      := signoff/chicory$(GRADE_SUFFIX)_eco.toml
ECO_SIGNOFF_OUT := build/signoff/chicory$(GRADE_SUFFIX)_eco
ECO_IR_RUN      ?= sign-off run $(ECO_SIGNOFF_OUT)
ECO_IR_BEFORE   ?= sign-off run $(SIGNOFF_OUT)

# ECO_SIGNOFF_FLAGS=--release makes it the release run.
ECO_SIGNOFF_FLAGS ?=

eco-signoff: eco-gds views
	signoff run $(ECO_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_FLAGS)

# Before-and-after maps at 1.25 times the virus power, on one colour
# scale, from the node voltages of the two sign-off runs. They are
# generated here and committed.
check-ir-eco: | $(VENV_STAMP)
	$(VENV)/bin/python checks/ir_maps.py --pnr "$(PNR)" --db $(ECO_BUILD)/final.odb --def $(ECO_BUILD)/final.def \
	    --lef $(IR_LEFS) --sources $(ECO_CONFIG) --voltages $(ECO_SIGNOFF_OUT)/ir --run "$(ECO_IR_RUN)" \
	    --before-voltages $(IR_VOLTAGES) --before-run "$(ECO_IR_BEFORE)" --before-def $(BUILD)/final.def \
	    --pair-names '{net}_before.png' '{net}_after.png' --out $(ECO_BUILD)/ir_virus

# The spots come from the chip's sign-off drop on the frozen layout,
# and are written into eco/ here, in a commit that names the run.
SOUTH_BAND_TOP := $(shell awk '$$1 == "set" && $$2 == "south_band_top" {print $$3}' flow/settings.tcl)
SPOTS_RUN      ?= $(notdir $(SIGNOFF_OUT))
SPOTS          = python3 eco/spots.py --def $(BUILD)/final.def --south-band-top $(SOUTH_BAND_TOP) --grade $(GRADE)

spots-update:
	$(SPOTS) --voltages $(IR_VOLTAGES) --run "$(SPOTS_RUN)" --out eco/spots_$(GRADE).tcl

# The spots must refuse a run without node voltages.
spots-bad:
	@mkdir -p $(ECO_BUILD)
	@if python3 eco/spots.py --def tests/cases/pads_missing.def --south-band-top $(SOUTH_BAND_TOP) --grade $(GRADE) \
	        --voltages tests/cases --run none --out $(ECO_BUILD)/spots_bad.tcl > $(ECO_BUILD)/spots_bad.log 2>&1 \
	        || ! grep -q '^spots: FAIL' $(ECO_BUILD)/spots_bad.log; then \
	    cat $(ECO_BUILD)/spots_bad.log; echo "spots passed a run without node voltages"; exit 1; \
	else \
	    cat $(ECO_BUILD)/spots_bad.log; echo "spots refused a run without node voltages, as it must"; \
	fi

# Copied into doc/ only here, in a commit that names the runs
ECO_DOC_MAPS := doc/ir$(GRADE_SUFFIX)_eco

eco-maps-update:
	@for map in VDD_before VDD_after VSS_before VSS_after; do \
	    test -s $(ECO_BUILD)/ir_virus/$$map.png || { echo "eco-maps-update: $(ECO_BUILD)/ir_virus/$$map.png not found, run check-ir-eco first"; exit 1; }; \
	done
	cp $(ECO_BUILD)/ir_virus/VDD_before.png $(ECO_DOC_MAPS)_vdd_before.png
	cp $(ECO_BUILD)/ir_virus/VDD_after.png $(ECO_DOC_MAPS)_vdd_after.png
	cp $(ECO_BUILD)/ir_virus/VSS_before.png $(ECO_DOC_MAPS)_vss_before.png
	cp $(ECO_BUILD)/ir_virus/VSS_after.png $(ECO_DOC_MAPS)_vss_after.png

# ------------------------------------------------------------------
# Scan flush on the ECO's netlist
# ------------------------------------------------------------------

ECO_NETLIST := $(ECO_BUILD)/final.v

# The flush below runs with EQUIV_NETLIST set to this file, which then
# has the main Makefile's rule, so this one stands aside.
ifneq ($(EQUIV_NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_BUILD)/final.odb flow/netlist.tcl
	BUILD_DIR=$(ECO_BUILD) STAGE=final $(PNR) flow/netlist.tcl > $(ECO_LOGS)/netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/netlist.log; exit 1; }
endif

# The chip's flush runs on the netlist written from the ECO's database,
# which is taken as it stands (-o).
check-scan-eco: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -o $(ECO_NETLIST) check-scan EQUIV_NETLIST=$(ECO_NETLIST) CHECK_LOGS=$(ECO_BUILD)/checks

# The saturation bench on the same netlist, with the counters loaded on
# their flops
saturate-eco: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -o $(ECO_NETLIST) saturate-gates SATURATE_NETLIST=$(ECO_NETLIST) SATURATE_DIR=$(ECO_BUILD)/saturate

.PHONY: eco eco-gds eco-signoff check-ir-eco eco-maps-update check-scan-eco saturate-eco spots-update spots-bad

endif
