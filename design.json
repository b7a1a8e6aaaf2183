{
  "top": "vber",
  "files": [
    "rtl/vber_pkg.sv",
    "rtl/vber_sync.sv",
    "rtl/vber_reset_sync.sv",
    "rtl/vber_clock_gate.sv",
    "rtl/vber_sram_sample.sv",
    "rtl/vber_sram_hist.sv",
    "rtl/vber_ahb.sv",
    "rtl/vber_regs.sv",
    "rtl/vber_core_regs.sv",
    "rtl/vber_result.sv",
    "rtl/vber_control.sv",
    "rtl/vber_buffer.sv",
    "rtl/vber_broadcast.sv",
    "rtl/vber_hist_access.sv",
    "rtl/vber_lf16_norm.sv",
    "rtl/vber_lf16_add.sv",
    "rtl/vber_lf16_scale.sv",
    "rtl/vber_extrap.sv",
    "rtl/vber_noise.sv",
    "rtl/vber_sova.sv",
    "rtl/vber_symcount.sv",
    "rtl/vber_lane.sv",
    "rtl/vber.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vber_tb",
    "files": [
      "tb/vber_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/backpressure",
      "tests/cases/waitvalid",
      "tests/cases/reset",
      "tests/cases/config",
      "tests/cases/short",
      "tests/cases/edge",
      "tests/cases/counts"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=waitvalid +seed=3",
      "+test=core_reset +seed=4 +again=14",
      "+test=fab_reset +seed=5",
      "+test=fab_reset +seed=15",
      "+test=config_abort +seed=6",
      "+test=registers +seed=7",
      "+test=short_codeword +seed=8",
      "+test=short_codeword +seed=16",
      "+test=fab_reset_read +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vber_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}