{
  "top": "arequipa_agc",
  "files": [
    "rtl/arequipa_pkg.sv",
    "rtl/arithmetic_pkg.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/core_reset.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_bank.sv",
    "rtl/input_stage.sv",
    "rtl/history_bank.sv",
    "rtl/scheduler.sv",
    "rtl/decimator.sv",
    "rtl/gain_loop.sv",
    "rtl/interpolator.sv",
    "rtl/arequipa_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fab_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "arequipa_agc_tb",
    "files": ["tb/arequipa_agc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=orders +seed=5",
      "+test=burst",
      "+test=backpressure +seed=5",
      "+test=ahb +seed=7",
      "+test=core_reset +seed=11",
      "+test=fab_reset +seed=13",
      "+test=resets +seed=17 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=agc",
      "+test=chandrop +seed=19"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/arequipa_agc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/arequipa_agc.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
