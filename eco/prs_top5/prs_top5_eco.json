{
  "top": "prs_top",
  "files": [
    "build/eco/src/rtl/prs_pkg.sv",
    "build/eco/src/rtl/lib/prs_icg.sv",
    "build/eco/src/rtl/lib/prs_rf_64x64.sv",
    "build/eco/src/rtl/lib/prs_rf_32x46.sv",
    "build/eco/src/rtl/lib/prs_ram_256x128.sv",
    "build/eco/src/rtl/lib/prs_ram_256x64.sv",
    "build/eco/src/rtl/lib/prs_sync.sv",
    "build/eco/src/rtl/lib/prs_test_mux.sv",
    "build/eco/src/rtl/lib/prs_reset_sync.sv",
    "build/eco/src/rtl/lane/*.sv",
    "build/eco/src/rtl/merge/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/tb/prs_model_pkg.sv",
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
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "build/eco/src/tb/prs_model_pkg.sv",
      "build/eco/src/tb/prs_bench_pkg.sv",
      "build/eco/src/tb/prs_model_test_pkg.sv",
      "build/eco/src/tb/prs_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PRS_ECO",
      "PRS_TREE_LEVELS=5"
    ],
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
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram_256x64",
    "prs_lane",
    "prs_merge"
  ],
  "flow": {
    "config": "flow/prs_top5/config.mk",
    "sdc": [
      "constraints/prs_top.sdc"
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
