{
  "top": "rx_core",
  "files": [
    "build/eco/rtl/rx_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/history_bank.sv",
    "build/eco/rtl/history_memory.sv",
    "build/eco/rtl/lane_input.sv",
    "build/eco/rtl/despreader.sv",
    "build/eco/rtl/pilot_correlator.sv",
    "build/eco/rtl/complex_mac.sv",
    "build/eco/rtl/eigen_tracker.sv",
    "build/eco/rtl/combiner.sv",
    "build/eco/rtl/subarray_regs.sv",
    "build/eco/rtl/subarray.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ahb_slave.sv",
    "build/eco/rtl/cdc_bridge.sv",
    "build/eco/rtl/core_regs.sv",
    "build/eco/rtl/timebase.sv",
    "build/eco/rtl/pilot_codegen.sv",
    "build/eco/rtl/subarray_align.sv",
    "build/eco/rtl/final_sum.sv",
    "build/eco/rtl/rx_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_core_tb",
    "files": [
      "build/eco/tb/rx_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=reset_transfer",
      "+test=random_start",
      "+test=timeline",
      "+test=strobes",
      "+test=moves",
      "+test=beam",
      "+test=beam_idle",
      "+test=registers",
      "+test=tracker"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/rx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "subarray"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/rx_core_func.sdc",
      "constraints/rx_core_drivers.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
