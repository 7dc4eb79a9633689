{
  "top": "botda",
  "files": [
    "rtl/botda_clock_gate.sv",
    "rtl/botda_reset_sync.sv",
    "rtl/sp/botda_sum_ram.sv",
    "rtl/botda_result_ram.sv",
    "rtl/fiber_sequencer.sv",
    "rtl/grade115/fiber_fir.sv",
    "rtl/fiber_fft.sv",
    "rtl/fiber_power.sv",
    "rtl/sp/fiber_accum.sv",
    "rtl/fiber_chain.sv",
    "rtl/grade115/fiber_regs.sv",
    "rtl/grade115/botda_fiber.sv",
    "rtl/grade115/spine_axis_rx.sv",
    "rtl/spine_chain.sv",
    "rtl/spine_fitter_seed.sv",
    "rtl/spine_fitter_reciprocal.sv",
    "rtl/spine_fitter_accumulator.sv",
    "rtl/spine_fitter_divider.sv",
    "rtl/grade115/spine_fitter_ratio.sv",
    "rtl/spine_fitter_sqrt.sv",
    "rtl/grade115/spine_fitter_solver.sv",
    "rtl/spine_fitter_residual.sv",
    "rtl/spine_fitter.sv",
    "rtl/spine_regs.sv",
    "rtl/spine_result.sv",
    "rtl/grade115/botda_spine.sv",
    "rtl/botda.sv"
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "botda_fiber"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/botda_sp/config.mk",
    "sdc": [
      "constraints/botda_sp.sdc"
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
