# ------------------------------------------------------------------
# spares.mk
# Spare cell reach and area, GDS layer comparison
# ------------------------------------------------------------------

# The detailed placement is checked by default, because global placement
# can leave bank registers in the rows between two bank pairs, out of
# reach of any site, until legalization moves them.
SPARE_DIR         ?= $(BUILD)/spares
SPARE_DEF         ?= $(BUILD)/6_detail_place.def
SPARE_SITES       ?= $(BUILD)/spare_sites.txt
SPARE_BOUND       ?= 250
SPARE_STAGE_BOUND ?= 150
SPARE_AREA_BOUND  ?= 0.015
SPARE_CASES       := $(SPARE_DIR)/cases

SPARE_REACH = python3 checks/spare_reach.py --settings flow/settings.tcl $(wildcard flow/settings_$(GRADE).tcl) \
    --bound $(SPARE_BOUND) --stage-bound $(SPARE_STAGE_BOUND)
SPARE_AREA  = $(FLOORPLAN_CHECK) --only spares --spare-bound $(SPARE_AREA_BOUND)
SPARE_CASE  = python3 tests/cases/spare_layout.py

# refused COMMAND, LOG, PATTERN, WHAT
# The command must fail, and its log must give the reason.
refused = if $(1) > $(2) 2>&1; then \
        echo "$(4): passed, and must not"; exit 1; \
    elif grep -q '$(3)' $(2); then \
        echo "$(4): refused for the right reason, as it must"; \
    else \
        cat $(2); echo "$(4): refused, but not for '$(3)'"; exit 1; \
    fi

# ------------------------------------------------------------------
# Spare reach
# ------------------------------------------------------------------

check-spare-reach:
	@test -f $(SPARE_DEF) || { echo "spare reach: $(SPARE_DEF) not found"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	$(SPARE_REACH) --def $(SPARE_DEF) $(if $(wildcard $(SPARE_SITES)),--sites $(SPARE_SITES)) --rst $(SPARE_DIR)/spare_reach.rst

# The full case must pass, one without the sites of bank channel 1 and
# one whose gate site 7 lacks its mux must fail, each for its reason.
check-spare-reach-bad:
	@mkdir -p $(SPARE_CASES)
	@$(SPARE_CASE) $(SPARE_CASES)/spare_full.def
	@$(SPARE_CASE) $(SPARE_CASES)/spare_channel_empty.def --empty-channel 1
	@$(SPARE_CASE) $(SPARE_CASES)/spare_site_short.def --drop-cell 7:mux2
	@$(SPARE_REACH) --def $(SPARE_CASES)/spare_full.def > $(SPARE_CASES)/spare_full.log 2>&1 \
	    || { cat $(SPARE_CASES)/spare_full.log; echo "spare reach: refused the full case"; exit 1; }
	@echo "spare reach: passed the full case, as it must"
	@$(call refused,$(SPARE_REACH) --def $(SPARE_CASES)/spare_channel_empty.def,$(SPARE_CASES)/spare_channel_empty.log,^FAIL reach: bank_channel_1: M-stage register,spare reach on bank channel 1 without gate sites)
	@$(call refused,$(SPARE_REACH) --def $(SPARE_CASES)/spare_site_short.def,$(SPARE_CASES)/spare_site_short.log,^FAIL site: gate site 7 lacks mux2,spare reach on gate site 7 without its mux)

# ------------------------------------------------------------------
# Spare area
# ------------------------------------------------------------------

check-spare-area:
	@test -f $(SPARE_DEF) || { echo "spare area: $(SPARE_DEF) not found"; exit 1; }
	$(SPARE_AREA) --def $(SPARE_DEF)

# Gate sites at half the pitch hold about four times the area.
check-spare-area-bad:
	@mkdir -p $(SPARE_CASES)
	@$(SPARE_CASE) $(SPARE_CASES)/spare_full.def
	@$(SPARE_CASE) $(SPARE_CASES)/spare_dense.def --pitch 70
	@$(SPARE_AREA) --def $(SPARE_CASES)/spare_full.def > $(SPARE_CASES)/spare_area_full.log 2>&1 \
	    || { cat $(SPARE_CASES)/spare_area_full.log; echo "spare area: refused the full case"; exit 1; }
	@echo "spare area: passed the full case, as it must"
	@$(call refused,$(SPARE_AREA) --def $(SPARE_CASES)/spare_dense.def,$(SPARE_CASES)/spare_area_dense.log,^FAIL spares: spare area .* exceeds,spare area of gate sites at a 70 um pitch)

.PHONY: check-spare-reach check-spare-reach-bad check-spare-area check-spare-area-bad
