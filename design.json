{
  "top": "ebcot",
  "files": [
    "rtl/ebcot.sv",
    "rtl/ebcot_clock_gate.sv",
    "rtl/ebcot_coder.sv",
    "rtl/ebcot_coder_column.sv",
    "rtl/ebcot_coder_distortion.sv",
    "rtl/ebcot_coder_mq.sv",
    "rtl/ebcot_coder_packer.sv",
    "rtl/ebcot_coder_planes.sv",
    "rtl/ebcot_hull.sv",
    "rtl/ebcot_loader.sv",
    "rtl/ebcot_merge.sv",
    "rtl/ebcot_rate.sv",
    "rtl/ebcot_reset_sync.sv",
    "rtl/ebcot_revision.sv",
    "rtl/ebcot_ring.sv",
    "rtl/ebcot_sram_fifo.sv",
    "rtl/ebcot_sram_flags.sv",
    "rtl/ebcot_sram_hull.sv",
    "rtl/ebcot_sram_samples.sv",
    "rtl/ebcot_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebcot_tb",
    "files": [
      "tb/ebcot_monitor_pkg.sv",
      "tb/ebcot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=budgets",
      "+test=paced",
      "+test=planes13",
      "+test=hazards",
      "+test=ring",
      "+test=directed",
      "+test=enables"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ebcot_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/ebcot_func.sdc",
      "constraints/ebcot_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mq_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T T.800, Annex C",
      "ITU-T T.800, Annex D"
    ]
  }
}
