{
  "top": "prefetch_coordinator",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/table_controller.sv",
    "rtl/access_input.sv",
    "rtl/stride_engine.sv",
    "rtl/stream_engine.sv",
    "rtl/spatial_engine.sv",
    "rtl/history_ring.sv",
    "rtl/temporal_engine.sv",
    "rtl/shadow_row_update.sv",
    "rtl/usefulness_tracker.sv",
    "rtl/issue_throttle.sv",
    "rtl/issued_filter.sv",
    "rtl/candidate_arbiter.sv",
    "rtl/config_crossing.sv",
    "rtl/counter_snapshot.sv",
    "rtl/ring_node.sv",
    "rtl/prefetch_coordinator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "prefetch_coordinator_tb",
    "files": [
      "model/prefetch_model.sv",
      "tb/ring_checker.sv",
      "tb/request_checker.sv",
      "tb/prefetch_coordinator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=filter",
      "+test=throttle",
      "+test=dueling",
      "+test=ring",
      "+test=tables",
      "+test=counters",
      "+test=random +seed=1 +slice=18"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/prefetch_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PERCH: prefetch-aware request arbitration at shared caches",
      "PACMan: prefetch-aware cache management for high performance caching"
    ]
  }
}
