{
  "top": "menkar_teq",
  "files": [
    "rtl/teq_sync.sv",
    "rtl/teq_reset_sync.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_sram.sv",
    "rtl/teq_reg_chain.sv",
    "rtl/teq_metal_bit.sv",
    "rtl/teq_regfile.sv",
    "rtl/teq_coef_sets.sv",
    "rtl/teq_points.sv",
    "rtl/teq_demap.sv",
    "rtl/teq_soft_map.sv",
    "rtl/teq_noise_est.sv",
    "rtl/teq_cubic.sv",
    "rtl/teq_regen.sv",
    "rtl/teq_llr_scale.sv",
    "rtl/teq_input.sv",
    "rtl/teq_output.sv",
    "rtl/teq_sched.sv",
    "rtl/teq_sample_buf.sv",
    "rtl/teq_soft_buf.sv",
    "rtl/teq_llr_fifo.sv",
    "rtl/menkar_teq.sv"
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
      "tb/menkar_teq_tb.sv"
    ],
    "inc": [],
    "defines": {
      "LANES": 2
    },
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
      "+test=carried",
      "+test=high_water"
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
