{
  "top": "wfc",
  "files": [
    "rtl/wfc_pkg.sv",
    "rtl/wfc_clock_gate.sv",
    "rtl/wfc_sram_1024x64.sv",
    "rtl/wfc_sram_1024x32.sv",
    "rtl/wfc_reset_sync.sv",
    "rtl/wfc_axil.sv",
    "rtl/wfc_sequencer.sv",
    "rtl/wfc_table_port.sv",
    "rtl/wfc_timebase.sv",
    "rtl/wfc_lane.sv",
    "rtl/wfc_divider.sv",
    "rtl/wfc_hit_path.sv",
    "rtl/wfc_event_buffer.sv",
    "rtl/wfc_core.sv",
    "rtl/wfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "aclk",
      "period_ns": 19.416,
      "target_ns": 19.416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfc_tb",
    "files": [
      "tb/wfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=twolane",
      "+test=resets +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=axi",
      "+test=errors",
      "+test=cases",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/wfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
