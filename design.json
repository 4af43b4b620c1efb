{
  "top": "sdiv_engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/bank/*.sv",
    "rtl/spine/*.sv",
    "rtl/sdiv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sdiv_engine_tb",
    "files": [
      "tb/sdiv_model_pkg.sv",
      "tb/sdiv_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets +seed=3",
      "+test=backpressure +seed=5",
      "+test=pair_mask +seed=7",
      "+test=frames +seed=11",
      "+test=ahb +seed=13",
      "+test=reset_clk +seed=17",
      "+test=reset_ahb +seed=19",
      "+test=reset_both +seed=23",
      "+test=gap +seed=29",
      "+test=last_error +seed=31",
      "+test=soak +seed=37"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sdiv_model_pkg.sv",
  "macros": [
    "sdiv_bank",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdiv_engine/setup.tcl",
    "sdc": [
      "constraints/sdiv_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
