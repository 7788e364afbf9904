# ------------------------------------------------------------------
# eco.mk
# IR drop ECO on the frozen routed layout
# ------------------------------------------------------------------

ECO_BUILD  ?= build/eco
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

$(ECO_STAMPS)/ir_eco.sum: STAMP_INPUTS = eco/ir_eco.tcl eco/ir_straps.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/final.odb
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

.PHONY: eco eco-gds

endif
