{
  "top": "botda",
  "files": [
    "build/eco/src/rtl/botda_clock_gate.sv",
    "build/eco/src/rtl/botda_reset_sync.sv",
    "build/eco/src/rtl/botda_sum_ram.sv",
    "build/eco/src/rtl/botda_result_ram.sv",
    "build/eco/src/rtl/fiber_sequencer.sv",
    "build/eco/src/rtl/fiber_fir.sv",
    "build/eco/src/rtl/fiber_fft.sv",
    "build/eco/src/rtl/fiber_power.sv",
    "build/eco/src/rtl/fiber_accum.sv",
    "build/eco/src/rtl/fiber_chain.sv",
    "build/eco/src/rtl/fiber_regs.sv",
    "build/eco/src/rtl/botda_fiber.sv",
    "build/eco/src/rtl/spine_axis_rx.sv",
    "build/eco/src/rtl/spine_chain.sv",
    "build/eco/src/rtl/spine_fitter_seed.sv",
    "build/eco/src/rtl/spine_fitter_reciprocal.sv",
    "build/eco/src/rtl/spine_fitter_accumulator.sv",
    "build/eco/src/rtl/spine_fitter_divider.sv",
    "build/eco/src/rtl/spine_fitter_sqrt.sv",
    "build/eco/src/rtl/spine_fitter_solver.sv",
    "build/eco/src/rtl/spine_fitter_residual.sv",
    "build/eco/src/rtl/spine_fitter.sv",
    "build/eco/src/rtl/spine_regs.sv",
    "build/eco/src/rtl/spine_result.sv",
    "build/eco/src/rtl/botda_spine.sv",
    "build/eco/src/rtl/botda.sv"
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
    "top": "botda_tb",
    "files": [
      "build/eco/src/tb/botda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_format"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=invalid",
      "+test=config_during_frame",
      "+test=reset_mid_frame",
      "+test=backpressure",
      "+test=format +cases=tests/cases_format"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/spine.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "botda_fiber"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/botda/config.mk",
    "sdc": [
      "constraints/botda.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
