{
  "top": "price_index",
  "files": [
    "build/1g_lp/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/1g_lp/src/tb/price_index_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1g_lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/1g_lp/src/tests/cases",
      "+test=hazards +cases=build/1g_lp/src/tests/cases",
      "+test=pools +cases=build/1g_lp/src/tests/cases",
      "+test=phases +cases=build/1g_lp/src/tests/cases",
      "+test=config +cases=build/1g_lp/src/tests/cases",
      "+test=outcomes +cases=build/1g_lp/src/tests/cases",
      "+test=reset +cases=build/1g_lp/src/tests/cases",
      "+test=counters +cases=build/1g_lp/src/tests/cases",
      "+test=random_start +cases=build/1g_lp/src/tests/cases +verilator+rand+reset+2 +verilator+seed+11",
      "+test=scan_capture +cases=build/1g_lp/src/tests/cases",
      "+test=removal +cases=build/1g_lp/src/tests/cases",
      "+test=removal_reset +cases=build/1g_lp/src/tests/cases +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/1g_lp/src/model/price_index_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_1g_lp.mk",
    "sdc": [
      "constraints/1g/func.sdc"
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
