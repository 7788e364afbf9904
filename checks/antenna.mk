# ------------------------------------------------------------------
# antenna.mk
# Strict antenna deck and its bad case
# ------------------------------------------------------------------

KIT_ANTENNA     := $(KLAYOUT_TECH)/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR     := $(BUILD)/antenna
ANTENNA_DECK    := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_GDS     ?= build/eco$(GRADE_SUFFIX)/final.gds
ANTENNA_TOP     ?= chicory
ANTENNA_THREADS ?= 4

# antenna_run DECK, GDS, TOP, REPORT, LOG
# The deck takes a relative report path from the layout's folder, and
# KLayout exits 0 when it cannot write the report, so the path is made
# absolute and the report is looked for afterwards.
antenna_run = rm -f $(4); $(KIT_KLAYOUT) -r $(1) -rd input=$(2) -rd topcell=$(3) -rd report=$$(realpath -m $(4)) \
    -rd threads=$(ANTENNA_THREADS) > $(5) 2>&1

# Items in a report, or a failure where it is missing or unreadable
antenna_markers = python3 -c 'import sys, xml.etree.ElementTree as tree; root = tree.parse(sys.argv[1]).getroot(); \
    assert root.tag == "report-database"; print(len(root.findall("items/item")))' $(1) 2>/dev/null

$(ANTENNA_DECK): checks/antenna_strict.py $(KIT_ANTENNA)
	python3 checks/antenna_strict.py $@ --deck $(KIT_ANTENNA)

# About 50 minutes on the chip's GDS
antenna-strict: $(ANTENNA_DECK)
	@test -f $(ANTENNA_GDS) || { echo "antenna: $(ANTENNA_GDS) not found"; exit 1; }
	@report=$(ANTENNA_DIR)/strict.lyrdb; log=$(ANTENNA_DIR)/strict.log; \
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_GDS),$(ANTENNA_TOP),$$report,$$log) \
	    || { tail -5 $$log; echo "antenna: strict deck failed on $(ANTENNA_GDS), see $$log"; exit 1; }; \
	markers=$$($(call antenna_markers,$$report)) || { echo "antenna: $$report missing or unreadable"; exit 1; }; \
	echo "antenna: strict deck, $$markers markers on $(ANTENNA_GDS) ($$report)"; \
	[ $$markers -eq 0 ]

# The strict deck must flag a gate whose wire reaches its driver only on
# Metal3, and the shipped deck, which counts that driver, must pass it.
ANTENNA_BAD      := $(BUILD)/antenna_bad
ANTENNA_BAD_WIRE ?= 150

antenna-strict-bad: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_BAD)
	@python3 tests/cases/antenna_upper_metal.py $(ANTENNA_BAD)/antenna_upper_metal.gds --wire $(ANTENNA_BAD_WIRE)
	@for deck in kit strict; do \
	    source=$(KIT_ANTENNA); [ $$deck = strict ] && source=$(ANTENNA_DECK); \
	    report=$(ANTENNA_BAD)/$$deck.lyrdb; log=$(ANTENNA_BAD)/$$deck.log; \
	    $(call antenna_run,$$source,$(ANTENNA_BAD)/antenna_upper_metal.gds,antenna_upper_metal,$$report,$$log) \
	        || { tail -5 $$log; echo "antenna: $$deck deck failed on the case, see $$log"; exit 1; }; \
	    markers=$$($(call antenna_markers,$$report)) || { echo "antenna: $$report missing or unreadable"; exit 1; }; \
	    echo "antenna: $$deck deck, $$markers markers on the case"; \
	    eval $${deck}_markers=$$markers; \
	done; \
	if [ $$strict_markers -gt 0 ] && [ $$kit_markers -eq 0 ]; then \
	    echo "antenna: the strict deck flagged the gate joined on Metal3 and the kit's deck passed it, as they must"; \
	else \
	    echo "antenna: the strict deck did not flag the gate joined on Metal3, or the kit's deck did"; exit 1; \
	fi

.PHONY: antenna-strict antenna-strict-bad
