{
  "top": "dumai_ats",
  "files": [
    "build/dumai_ats_eco1/src/rtl/dumai_ats_pkg.sv",
    "build/dumai_ats_eco1/src/rtl/clock_gate.sv",
    "build/dumai_ats_eco1/src/rtl/fragment_store.sv",
    "build/dumai_ats_eco1/src/rtl/waiter_store.sv",
    "build/dumai_ats_eco1/src/rtl/request_context.sv",
    "build/dumai_ats_eco1/src/rtl/miss_window.sv",
    "build/dumai_ats_eco1/src/rtl/coalescer.sv",
    "build/dumai_ats_eco1/src/rtl/request_builder.sv",
    "build/dumai_ats_eco1/src/rtl/fragment_tracker.sv",
    "build/dumai_ats_eco1/src/rtl/dispatcher.sv",
    "build/dumai_ats_eco1/src/rtl/tag_table.sv",
    "build/dumai_ats_eco1/src/rtl/invalidation_compare.sv",
    "build/dumai_ats_eco1/src/rtl/invalidation_slot.sv",
    "build/dumai_ats_eco1/src/rtl/invalidation_reconciler.sv",
    "build/dumai_ats_eco1/src/rtl/register_block.sv",
    "build/dumai_ats_eco1/src/rtl/dumai_ats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dumai_ats_tb",
    "files": [
      "build/dumai_ats_eco1/src/tb/dumai_ats_tb.sv"
    ],
    "inc": [
      "build/dumai_ats_eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collisions",
      "+test=errors",
      "+test=invalidation",
      "+test=inv_backpressure",
      "+test=resets",
      "+test=registers",
      "+test=wakes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dumai_ats_eco1/src/tb/reference_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/dumai_ats.sdc"
    ]
  },
  "goal": {
    "figure": "translations_per_kcycle_per_tag",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
