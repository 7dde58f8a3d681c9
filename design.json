{
  "top": "okara_eq",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/ingress.sv",
    "rtl/burst_store.sv",
    "rtl/channel_points.sv",
    "rtl/channel_table.sv",
    "rtl/prefilter.sv",
    "rtl/residual.sv",
    "rtl/branch_metric.sv",
    "rtl/compare_select.sv",
    "rtl/trellis.sv",
    "rtl/survivor_store.sv",
    "rtl/traceback.sv",
    "rtl/engine_control.sv",
    "rtl/engine.sv",
    "rtl/llr_lane.sv",
    "rtl/egress.sv",
    "rtl/merge.sv",
    "rtl/ring_registers.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/ring_node.sv",
    "rtl/okara_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "okara_eq_tb",
    "files": [
      "tb/okara_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=paced",
      "+test=mixed +seed=1",
      "+test=gmsk",
      "+test=truncated",
      "+test=backpressure +seed=2",
      "+test=saturate",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/okara_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/okara_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
