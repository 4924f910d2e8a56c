{
  "top": "rx_core",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/history_bank.sv",
    "rtl/history_memory.sv",
    "rtl/lane_input.sv",
    "rtl/despreader.sv",
    "rtl/pilot_correlator.sv",
    "rtl/complex_mac.sv",
    "rtl/eigen_tracker.sv",
    "rtl/combiner.sv",
    "rtl/subarray_regs.sv",
    "rtl/subarray.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_bridge.sv",
    "rtl/revision_cells.sv",
    "rtl/core_regs.sv",
    "rtl/timebase.sv",
    "rtl/pilot_codegen.sv",
    "rtl/subarray_align.sv",
    "rtl/final_sum.sv",
    "rtl/rx_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "tb/rx_core_tb_fabric_phase.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/rx_model.py",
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
