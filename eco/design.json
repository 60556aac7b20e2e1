{
  "top": "menkar_teq",
  "files": [
    "build/eco/src/rtl/teq_sync.sv",
    "build/eco/src/rtl/teq_reset_sync.sv",
    "build/eco/src/rtl/teq_clock_gate.sv",
    "build/eco/src/rtl/teq_sram.sv",
    "build/eco/src/rtl/teq_reg_chain.sv",
    "build/eco/src/rtl/teq_regfile.sv",
    "build/eco/src/rtl/teq_coef_sets.sv",
    "build/eco/src/rtl/teq_points.sv",
    "build/eco/src/rtl/teq_demap.sv",
    "build/eco/src/rtl/teq_soft_map.sv",
    "build/eco/src/rtl/teq_noise_est.sv",
    "build/eco/src/rtl/teq_cubic.sv",
    "build/eco/src/rtl/teq_regen.sv",
    "build/eco/src/rtl/teq_llr_scale.sv",
    "build/eco/src/rtl/teq_input.sv",
    "build/eco/src/rtl/teq_output.sv",
    "build/eco/src/rtl/teq_sched.sv",
    "build/eco/src/rtl/teq_sample_buf.sv",
    "build/eco/src/rtl/teq_soft_buf.sv",
    "build/eco/src/rtl/teq_llr_fifo.sv",
    "build/eco/src/rtl/menkar_teq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "menkar_teq_tb",
    "files": [
      "build/eco/src/tb/menkar_teq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=duty",
      "+test=commits",
      "+test=resets +domain=clk",
      "+test=resets +domain=reg",
      "+test=stall",
      "+test=noise",
      "+test=corners",
      "+test=chain",
      "+test=limits",
      "+test=carried"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/teq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
