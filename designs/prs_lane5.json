{
  "top": "prs_lane",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/lib/prs_icg.sv",
    "rtl/lib/prs_rf_64x64.sv",
    "rtl/lib/prs_rf_32x46.sv",
    "rtl/lib/prs_ram_256x128.sv",
    "rtl/lib/prs_ram_256x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "tb/prs_model_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prs_tb",
    "files": [
      "rtl/lib/prs_sync.sv",
      "rtl/lib/prs_test_mux.sv",
      "rtl/lib/prs_reset_sync.sv",
      "rtl/merge/*.sv",
      "rtl/top/*.sv",
      "tb/prs_model_pkg.sv",
      "tb/prs_bench_pkg.sv",
      "tb/prs_model_test_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=credits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=windows",
      "+test=ends",
      "+test=table_traffic",
      "+test=credit_init",
      "+test=registers"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "defines": [
      "PRS_TREE_LEVELS=5"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/prs_lane5/config.mk",
    "sdc": [
      "constraints/prs_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpps",
    "claimed": null
  },
  "defines": [
    "PRS_TREE_LEVELS=5"
  ]
}
