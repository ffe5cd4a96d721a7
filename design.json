{
  "top": "dorsten_cbu",
  "files": [
    "rtl/cbu_pkg.sv",
    "rtl/cbu_sync.sv",
    "rtl/cbu_reset_sync.sv",
    "rtl/cbu_clock_gate.sv",
    "rtl/cbu_sram_256x128.sv",
    "rtl/cbu_sram_256x64.sv",
    "rtl/cbu_sram_256x32.sv",
    "rtl/cbu_decode_prepare.sv",
    "rtl/cbu_decode_bounds.sv",
    "rtl/cbu_cap_decode.sv",
    "rtl/cbu_burst_range.sv",
    "rtl/cbu_lane.sv",
    "rtl/cbu_arbiter.sv",
    "rtl/cbu_ingress.sv",
    "rtl/cbu_steer.sv",
    "rtl/cbu_egress.sv",
    "rtl/cbu_capcache.sv",
    "rtl/cbu_sweep.sv",
    "rtl/cbu_tracker.sv",
    "rtl/cbu_fill.sv",
    "rtl/cbu_tagcache.sv",
    "rtl/cbu_validator.sv",
    "rtl/cbu_missq.sv",
    "rtl/cbu_errlog.sv",
    "rtl/cbu_regs.sv",
    "rtl/cbu_ahb.sv",
    "rtl/dorsten_cbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dorsten_cbu_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/cbu_tb_pkg.sv",
      "tb/dorsten_cbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bank",
      "+test=misses",
      "+test=ordering",
      "+test=tracker",
      "+test=sweep",
      "+test=regs",
      "+test=resets",
      "+test=tagcache",
      "+test=decode",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cbu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dorsten_cbu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_checks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
