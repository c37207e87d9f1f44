{
  "top": "ciu_top",
  "files": [
    "rtl/common/*.v",
    "rtl/tile/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ciu_top_tb",
    "files": [
      "tb/ciu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=2",
      "+test=reset_both +seed=3",
      "+test=registers",
      "+test=settings +seed=4",
      "+test=backpressure +seed=5",
      "+test=review +seed=6",
      "+test=columns +seed=7",
      "+test=fill +seed=8",
      "+test=record_rate",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ciu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "ciu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ciu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clip_steps_per_12_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
