# ------------------------------------------------------------------
# functional.mk
# Release 2.1 metal change on the IR ECO's layout
# ------------------------------------------------------------------

FE_BUILD  ?= build/eco21$(GRADE_SUFFIX)
FE_STAMPS := $(FE_BUILD)/stamps
FE_LOGS   := $(FE_BUILD)/logs

# The GDS target below runs this Makefile again with BUILD set to this
# folder. That run needs none of these rules.
ifneq ($(BUILD),$(FE_BUILD))

$(FE_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@echo "$(STAMP_VALUES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Netlist change on spares
# ------------------------------------------------------------------

$(FE_STAMPS)/functional.sum: STAMP_INPUTS = eco/functional.tcl eco/functional_settings.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_BUILD)/final.odb
$(FE_STAMPS)/functional.sum: $(ECO_BUILD)/final.odb

$(FE_BUILD)/final.odb: $(FE_STAMPS)/functional.sum
	@mkdir -p $(FE_LOGS)
	BUILD_DIR=$(FE_BUILD) FROZEN_DB=$(ECO_BUILD)/final.odb $(PNR) eco/functional.tcl > $(FE_LOGS)/functional.log 2>&1 \
	    || { tail -20 $(FE_LOGS)/functional.log; exit 1; }
	@grep -E '^functional: (cells|nets|wire|worst)' $(FE_LOGS)/functional.log

functional: $(FE_BUILD)/final.odb

# Merge, seal ring and fill as for the other two layouts
$(FE_BUILD)/final.gds: $(FE_BUILD)/final.odb FORCE
	$(MAKE) --no-print-directory BUILD=$(FE_BUILD) -o $(FE_BUILD)/final.odb $(FE_BUILD)/final.gds

functional-gds: $(FE_BUILD)/final.gds

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

FE_VIEWS_DIR       := build/views$(GRADE_SUFFIX)_21
FE_VIEWS_COMMITTED := views$(GRADE_SUFFIX)_21

functional-views: $(FE_BUILD)/final.odb
	$(MAKE) --no-print-directory views VIEWS_DB=$(FE_BUILD)/final.odb VIEWS_DIR=$(FE_VIEWS_DIR)

functional-views-update: functional-views
	mkdir -p $(FE_VIEWS_COMMITTED)/sdc $(FE_VIEWS_COMMITTED)/lib
	cp $(FE_VIEWS_DIR)/sdc/*.sdc $(FE_VIEWS_COMMITTED)/sdc/
	cp $(FE_VIEWS_DIR)/lib/*.lib $(FE_VIEWS_COMMITTED)/lib/

# ------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------

FE_CONFIG      := signoff/chicory$(GRADE_SUFFIX)_21.toml
FE_SIGNOFF_OUT := build/signoff/chicory$(GRADE_SUFFIX)_21

# ECO_SIGNOFF_FLAGS=--release makes it a release run, as for the IR ECO.
functional-signoff: functional-gds functional-views patched-synth
	signoff run $(FE_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_FLAGS)

# Drop maps at 1.25 times the virus power of the changed netlist, on
# the scale of release 2.0's maps after its IR ECO
FE_IR_RUN ?= sign-off run $(FE_SIGNOFF_OUT)

check-ir-21: | $(VENV_STAMP)
	$(VENV)/bin/python checks/ir_maps.py --pnr "$(PNR)" --db $(FE_BUILD)/final.odb --def $(FE_BUILD)/final.def \
	    --lef $(IR_LEFS) --sources $(FE_CONFIG) --voltages $(FE_SIGNOFF_OUT)/ir --run "$(FE_IR_RUN)" \
	    --before-voltages $(ECO_SIGNOFF_OUT)/ir --before-run "$(ECO_IR_RUN)" --before-def $(ECO_BUILD)/final.def \
	    --pair-names '{net}_2_0.png' '{net}_2_1.png' --out $(FE_BUILD)/ir_virus

# Copied into doc/ only here, in a commit that names the runs
functional-maps-update:
	@for map in VDD_2_1 VSS_2_1; do \
	    test -s $(FE_BUILD)/ir_virus/$$map.png || { echo "functional-maps-update: run check-ir-21 first"; exit 1; }; \
	done
	cp $(FE_BUILD)/ir_virus/VDD_2_1.png doc/ir$(GRADE_SUFFIX)_21_vdd.png
	cp $(FE_BUILD)/ir_virus/VSS_2_1.png doc/ir$(GRADE_SUFFIX)_21_vss.png

FE_NETLIST := $(FE_BUILD)/final.v

ifneq ($(EQUIV_NETLIST),$(FE_NETLIST))
$(FE_NETLIST): $(FE_BUILD)/final.odb flow/netlist.tcl
	BUILD_DIR=$(FE_BUILD) STAGE=final $(PNR) flow/netlist.tcl > $(FE_LOGS)/netlist.log 2>&1 || { tail -20 $(FE_LOGS)/netlist.log; exit 1; }
endif

# Scan flush through all eight chains, the spare flops included
check-scan-21: $(FE_NETLIST)
	$(MAKE) --no-print-directory -o $(FE_NETLIST) check-scan EQUIV_NETLIST=$(FE_NETLIST) CHECK_LOGS=$(FE_BUILD)/checks

# The saturation bench on the changed netlist, with the counters
# loaded on their flops
saturate-21: $(FE_NETLIST)
	$(MAKE) --no-print-directory -o $(FE_NETLIST) saturate-gates SATURATE_NETLIST=$(FE_NETLIST) SATURATE_DIR=$(FE_BUILD)/saturate

# Layers that differ between the GDS of release 2.0 and 2.1: every
# layer below Metal1 must match. The note for the mask order is copied
# into doc/ by masks-update, in a commit that names the run.
check-masks-21:
	$(MAKE) --no-print-directory check-gds-layers GDS_BEFORE=$(ECO_BUILD)/final.gds GDS_AFTER=$(FE_BUILD)/final.gds \
	    GDS_LAYERS_DIR=$(FE_BUILD)/gds_layers

MASKS_NOTE  := doc/masks$(GRADE_SUFFIX)_21.rst
MASKS_TITLE := Mask Change of Release 2.1, $(GRADE) MHz

masks-update:
	@test -s $(FE_BUILD)/gds_layers/gds_layers.rst || { echo "masks-update: run check-masks-21 first"; exit 1; }
	@{ echo ".. ----------------------------------------------------------------"; \
	   echo ".. $(notdir $(MASKS_NOTE))"; \
	   echo ".. GDS layers that differ between release 2.0 and 2.1"; \
	   echo ".. ----------------------------------------------------------------"; \
	   echo ".. Generated by checks/gds_layers.py (make check-masks-21 masks-update); do not edit."; echo; \
	   echo "$(MASKS_TITLE)" | sed 'p; s/./=/g' | sed '1{h; s/./=/g; p; x}'; echo; \
	   cat $(FE_BUILD)/gds_layers/gds_layers.rst; } > $(MASKS_NOTE)
	@echo "masks-update: wrote $(MASKS_NOTE)"

FE_CHECKS := check-ir-21 check-scan-21 saturate-21 check-masks-21

.PHONY: functional functional-gds functional-views functional-views-update functional-signoff \
        check-ir-21 check-scan-21 saturate-21 check-masks-21 masks-update functional-maps-update

endif
