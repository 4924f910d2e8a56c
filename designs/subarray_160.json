{
  "top": "subarray",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/history_bank.sv",
    "rtl/history_memory.sv",
    "rtl/lane_input.sv",
    "rtl/despreader.sv",
    "rtl/pilot_correlator.sv",
    "rtl/complex_mac.sv",
    "rtl/eigen_tracker.sv",
    "rtl/combiner.sv",
    "rtl/subarray_regs.sv",
    "rtl/subarray.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "subarray_tb",
    "files": [
      "tb/rx_stimulus_pkg.sv",
      "tb/subarray_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=trace",
      "+test=tracker",
      "+test=saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/subarray_func.sdc",
      "constraints/subarray_drivers.sdc"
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
