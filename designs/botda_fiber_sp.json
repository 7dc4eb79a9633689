{
  "top": "botda_fiber",
  "files": [
    "rtl/botda_clock_gate.sv",
    "rtl/botda_reset_sync.sv",
    "rtl/sp/botda_sum_ram.sv",
    "rtl/fiber_sequencer.sv",
    "rtl/grade115/fiber_fir.sv",
    "rtl/fiber_fft.sv",
    "rtl/fiber_power.sv",
    "rtl/sp/fiber_accum.sv",
    "rtl/fiber_chain.sv",
    "rtl/grade115/fiber_regs.sv",
    "rtl/grade115/botda_fiber.sv"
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/botda_fiber_sp/config.mk",
    "sdc": [
      "constraints/botda_fiber_sp.sdc"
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
