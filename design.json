{
  "top": "cygnus_ser",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cygnus_ser_tb",
    "files": [
      "tb/cygnus_ser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=review",
      "+test=overflow",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=chains",
      "+test=closes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cygnus_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/cygnus_ser_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scalar_fields_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
