{
  "top": "price_index",
  "files": [
    "build/lp/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "price_index_tb",
    "files": [
      "build/lp/src/tb/price_index_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lp/src/tests/cases",
      "+test=hazards +cases=build/lp/src/tests/cases",
      "+test=pools +cases=build/lp/src/tests/cases",
      "+test=phases +cases=build/lp/src/tests/cases",
      "+test=config +cases=build/lp/src/tests/cases",
      "+test=outcomes +cases=build/lp/src/tests/cases",
      "+test=reset +cases=build/lp/src/tests/cases",
      "+test=counters +cases=build/lp/src/tests/cases",
      "+test=random_start +cases=build/lp/src/tests/cases +verilator+rand+reset+2 +verilator+seed+11",
      "+test=scan_capture +cases=build/lp/src/tests/cases",
      "+test=removal +cases=build/lp/src/tests/cases",
      "+test=removal_reset +cases=build/lp/src/tests/cases +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/src/model/price_index_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_lp.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_update",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
