{
  "top": "expiry",
  "files": [
    "build/repair-src/rtl/common/book_config.sv",
    "build/repair-src/rtl/common/sync_2ff.sv",
    "build/repair-src/rtl/common/clock_gate.sv",
    "build/repair-src/rtl/common/sram_256x128.sv",
    "build/repair-src/rtl/common/ring_node.sv",
    "build/repair-src/rtl/common/ring_core_port.sv",
    "build/repair-src/rtl/expiry/edge_sorter.sv",
    "build/repair-src/rtl/expiry/pricing_lane.sv",
    "build/repair-src/rtl/expiry/record_bank.sv",
    "build/repair-src/rtl/expiry/sweep_params.sv",
    "build/repair-src/rtl/expiry/sweep_control.sv",
    "build/repair-src/rtl/expiry/expiry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "book_tb",
    "files": [
      "build/repair-src/rtl/book/reset_control.sv",
      "build/repair-src/rtl/book/tick_ingress.sv",
      "build/repair-src/rtl/book/interp_unit.sv",
      "build/repair-src/rtl/book/surface_interp.sv",
      "build/repair-src/rtl/book/quote_router.sv",
      "build/repair-src/rtl/book/merge_node.sv",
      "build/repair-src/rtl/book/merge_chain.sv",
      "build/repair-src/rtl/book/result_register.sv",
      "build/repair-src/rtl/book/book.sv",
      "build/repair-src/tb/book_model.sv",
      "build/repair-src/tb/book_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_expiry0",
    "plusargs": [
      "+test=workload",
      "+test=quotes",
      "+test=ring_writes",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=extremes",
      "+test=settings",
      "+test=clear",
      "+test=sorter",
      "+test=lanes",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/repair-src/tb/book_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/expiry_1150/config.mk",
    "sdc": [
      "constraints/expiry.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tick_latency_cycles",
    "claimed": 280
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
