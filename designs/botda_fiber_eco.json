{
  "top": "botda_fiber",
  "files": [
    "build/eco/src/rtl/botda_clock_gate.sv",
    "build/eco/src/rtl/botda_reset_sync.sv",
    "build/eco/src/rtl/botda_sum_ram.sv",
    "build/eco/src/rtl/fiber_sequencer.sv",
    "build/eco/src/rtl/fiber_fir.sv",
    "build/eco/src/rtl/fiber_fft.sv",
    "build/eco/src/rtl/fiber_power.sv",
    "build/eco/src/rtl/fiber_accum.sv",
    "build/eco/src/rtl/fiber_chain.sv",
    "build/eco/src/rtl/fiber_regs.sv",
    "build/eco/src/rtl/botda_fiber.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.5238,
      "target_ns": 9.5238
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "botda_fiber_tb",
    "files": [
      "build/eco/src/tb/sum_bank_check.sv",
      "build/eco/src/tb/botda_fiber_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_format"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=short_windows",
      "+test=reset_mid_window",
      "+test=reset_skew",
      "+test=config_during_window +cases=tests/cases_format",
      "+test=chain",
      "+test=backpressure",
      "+test=format +cases=tests/cases_format",
      "+test=format_window +cases=tests/cases_format",
      "+test=format_registers +cases=tests/cases_format",
      "+test=format_reset +cases=tests/cases_format"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/fiber.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/botda_fiber/config.mk",
    "sdc": [
      "constraints/botda_fiber.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
