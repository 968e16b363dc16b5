{
  "top": "prs_lane",
  "files": [
    "build/eco/src/rtl/prs_pkg.sv",
    "build/eco/src/rtl/lib/prs_icg.sv",
    "build/eco/src/rtl/lib/prs_rf_64x64.sv",
    "build/eco/src/rtl/lib/prs_rf_32x46.sv",
    "build/eco/src/rtl/lib/prs_ram_256x128.sv",
    "build/eco/src/rtl/lib/prs_ram_256x64.sv",
    "build/eco/src/rtl/lane/*.sv"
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
      "build/eco/src/rtl/lib/prs_sync.sv",
      "build/eco/src/rtl/lib/prs_test_mux.sv",
      "build/eco/src/rtl/lib/prs_reset_sync.sv",
      "build/eco/src/rtl/merge/*.sv",
      "build/eco/src/rtl/top/*.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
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
