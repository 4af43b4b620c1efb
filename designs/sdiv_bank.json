{
  "top": "sdiv_bank",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdiv_engine_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/spine/*.sv",
      "rtl/sdiv_engine.sv",
      "tb/sdiv_model_pkg.sv",
      "tb/sdiv_engine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdiv_bank/setup.tcl",
    "sdc": [
      "constraints/sdiv_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
