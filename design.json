{
  "top": "puw_top",
  "files": [
    "rtl/puw_clock_gate.sv",
    "rtl/puw_leading_one.sv",
    "rtl/puw_distance.sv",
    "rtl/puw_pe.sv",
    "rtl/puw_grid.sv",
    "rtl/puw_weight.sv",
    "rtl/puw_store.sv",
    "rtl/puw_tile_cal.sv",
    "rtl/puw_tile_ctrl.sv",
    "rtl/puw_tile.sv",
    "rtl/puw_sync.sv",
    "rtl/puw_reset_sync.sv",
    "rtl/puw_strip.sv",
    "rtl/puw_collector.sv",
    "rtl/puw_cal_stage.sv",
    "rtl/puw_cal_bus.sv",
    "rtl/puw_ring_node.sv",
    "rtl/puw_bridge_ring.sv",
    "rtl/puw_bridge_compute.sv",
    "rtl/puw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "puw_tb",
    "files": [
      "tb/puw_ref_pkg.sv",
      "tb/puw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=gaps",
      "+test=counters",
      "+test=ring",
      "+test=live_calibration",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=idle",
      "+test=idle_reset",
      "+test=random +seed=2",
      "+test=live_calibration +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/puw_model.py",
  "macros": [
    "puw_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/puw_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
