{
  "top": "botda_fiber",
  "files": [
    "rtl/botda_clock_gate.sv",
    "rtl/botda_reset_sync.sv",
    "rtl/botda_sum_ram.sv",
    "rtl/fiber_sequencer.sv",
    "rtl/fiber_fir.sv",
    "rtl/fiber_fft.sv",
    "rtl/fiber_power.sv",
    "rtl/fiber_accum.sv",
    "rtl/fiber_chain.sv",
    "rtl/fiber_regs.sv",
    "rtl/botda_fiber.sv"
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
      "tb/sum_bank_check.sv",
      "tb/botda_fiber_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=short_windows",
      "+test=reset_mid_window",
      "+test=reset_skew",
      "+test=config_during_window",
      "+test=chain",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fiber.py",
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
