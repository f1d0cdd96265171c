{
  "top": "vendace",
  "files": [
    "rtl/vendace_pkg.sv",
    "rtl/vendace_sync.sv",
    "rtl/vendace_reset_sync.sv",
    "rtl/vendace_clock_gate.sv",
    "rtl/vendace_sram_sp256x64.sv",
    "rtl/vendace_sram_sp512x64.sv",
    "rtl/vendace_sram_tp512x32.sv",
    "rtl/vendace_frontend.sv",
    "rtl/vendace_cluster.sv",
    "rtl/vendace_pair_match.sv",
    "rtl/vendace_pair_rbounds.sv",
    "rtl/vendace_pair_windows.sv",
    "rtl/vendace_pair_tally.sv",
    "rtl/vendace_pair_stream.sv",
    "rtl/vendace_pair_recip.sv",
    "rtl/vendace_pair_rstream.sv",
    "rtl/vendace_pair_loader.sv",
    "rtl/vendace_pair_collect.sv",
    "rtl/vendace_pair_lane.sv",
    "rtl/vendace_pair_array.sv",
    "rtl/vendace_formatter.sv",
    "rtl/vendace_ahb.sv",
    "rtl/vendace_bridge.sv",
    "rtl/vendace_regs.sv",
    "rtl/vendace.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.8,
      "target_ns": 8.8
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vendace_tb",
    "files": [
      "tb/vendace_model_pkg.sv",
      "tb/vendace_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=edges",
      "+test=tags",
      "+test=backpressure",
      "+test=framing",
      "+test=bus",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=enable",
      "+test=random +seed=1",
      "+test=stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vendace_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/vendace_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
