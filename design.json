{
  "top": "mapd",
  "files": [
    "rtl/mapd_sync.v",
    "rtl/mapd_clock_gate.v",
    "rtl/mapd_sram_64x256.v",
    "rtl/mapd_rf_64x64.v",
    "rtl/mapd_branch_metric.v",
    "rtl/mapd_acs.v",
    "rtl/mapd_llr.v",
    "rtl/mapd_lane.v",
    "rtl/mapd_frontend.v",
    "rtl/mapd_ici.v",
    "rtl/mapd_cornerturn.v",
    "rtl/mapd_lms.v",
    "rtl/mapd_regs.v",
    "rtl/mapd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mapd_tb",
    "files": [
      "tb/mapd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=burst +seed=1 +period_ns=0.909",
      "+test=pauses +seed=2 +period_ns=0.909",
      "+test=endstream +overrun=sustained +period_ns=0.909",
      "+test=freeze +seed=3 +period_ns=0.909",
      "+test=steps +period_ns=0.909",
      "+test=neighbors +seed=4 +overrun=burst +overrun_valid=58 +period_ns=0.909",
      "+test=core_reset +seed=5 +period_ns=0.909",
      "+test=apb_reset +seed=6 +period_ns=0.909",
      "+test=reset_sweep +seed=7 +period_ns=0.909",
      "+test=highsnr +overrun=burst +period_ns=0.909",
      "+test=apb_in_reset +seed=8 +period_ns=0.909"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mapd_model.c",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mapd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
