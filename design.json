{
  "top": "chicory",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/revision_id.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_reset.sv",
    "rtl/link_rx.sv",
    "rtl/trap_queue.sv",
    "rtl/edge_stepper.sv",
    "rtl/span_gen.sv",
    "rtl/nozzle_map.sv",
    "rtl/op_fifo.sv",
    "rtl/bank_rmw.sv",
    "rtl/bucket_sort.sv",
    "rtl/fire_seq.sv",
    "rtl/apb_regs.sv",
    "rtl/mbist.sv",
    "rtl/chicory_core.sv",
    "rtl/chicory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chicory_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/stream_monitor.sv",
      "tb/chicory_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=resets +verilator+rand+reset+2",
      "+test=forwarding",
      "+test=credits",
      "+test=records",
      "+test=ticks",
      "+test=tolerance",
      "+test=edges",
      "+test=reset_edges",
      "+test=link_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "peak_drops_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
