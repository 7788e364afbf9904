# ------------------------------------------------------------------
# reset_edges.mk
# Reset sweep on a routed netlist with layout delays
# ------------------------------------------------------------------

# The target reads a layout as it stands and starts no stage, since a
# stage rule would run the whole flow into BUILD. RESET_EDGES_LAYOUT
# names another routed build (final.odb and final_slow.spef of the
# finishing stage), and RESET_EDGES_NAME its folder under BUILD/gates.
RESET_EDGES_LAYOUT ?= $(BUILD)
RESET_EDGES_NAME   ?= chicory
RESET_EDGES_DIR    := $(BUILD)/gates/$(RESET_EDGES_NAME)

# 20 ps steps over whole clk periods around the six clk edges after the
# departure, and around the three pclk edges after it. A reset takes
# longer from its pin to the crossing flops than a clock edge does, so
# the pclk windows open 5 ns ahead of the edge.
RESET_EDGES_SWEEP ?= +sweep_step_ps=20 +sweep_pclk_before_ps=5000 +sweep_pclk_after_ps=1000 \
                     +sweep_watchdog_ns=4.0e7

# Slow corner, late values. Notifiers rest, so a flop that meets a
# timing check takes the old or the new value rather than X.
simulate_timed = poppy sim --threads $(SIM_THREADS) -sdf max:$(5) +no_notifier \
                 $(addprefix -v ,$(1)) $(2) --top $(3) $(4)

reset-edges-gates:
	@test -f $(RESET_EDGES_LAYOUT)/final.odb || { echo "reset-edges-gates: $(RESET_EDGES_LAYOUT)/final.odb not found"; exit 1; }
	@test -f $(RESET_EDGES_LAYOUT)/final_slow.spef || { echo "reset-edges-gates: $(RESET_EDGES_LAYOUT)/final_slow.spef not found"; exit 1; }
	@mkdir -p $(RESET_EDGES_DIR)
	SDF_DB=$(RESET_EDGES_LAYOUT)/final.odb SDF_SPEF=$(RESET_EDGES_LAYOUT)/final_slow.spef SDF_DIR=$(RESET_EDGES_DIR) \
	    $(PNR) flow/sdf.tcl > $(RESET_EDGES_DIR)/sdf.log 2>&1 || { tail -20 $(RESET_EDGES_DIR)/sdf.log; exit 1; }
	@grep -E '^sdf:|^worst slack' $(RESET_EDGES_DIR)/sdf.log
	@start=$$(date +%s); \
	$(call simulate_timed,$(KIT_MODELS),$(RESET_EDGES_DIR)/final.v -f tb/bench.f,chicory_tb,--seed $(BENCH_SEED) \
	    +test=reset_edges +period_ns=$(BENCH_PERIOD) $(RESET_EDGES_SWEEP),chicory_tb.dut=$(RESET_EDGES_DIR)/final.sdf) \
	    > $(RESET_EDGES_DIR)/reset_edges.log 2>&1; \
	echo "reset-edges-gates: $(RESET_EDGES_NAME), $$(( $$(date +%s) - start )) s"
	@grep -E '^\[sdf\]' $(RESET_EDGES_DIR)/reset_edges.log | cut -c1-160
	@grep -E '^reset_edges:' $(RESET_EDGES_DIR)/reset_edges.log
	@{ grep -E '^ERROR' $(RESET_EDGES_DIR)/reset_edges.log || true; } | head -8
	@grep -q '^BENCH PASS' $(RESET_EDGES_DIR)/reset_edges.log && ! grep -q '^BENCH FAIL' $(RESET_EDGES_DIR)/reset_edges.log \
	    || { echo "reset-edges-gates: $(RESET_EDGES_NAME) failed, see $(RESET_EDGES_DIR)/reset_edges.log"; exit 1; }

.PHONY: reset-edges-gates
