{
  "top": "pfe",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pixel_input.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/summer.sv",
    "rtl/seed_test.sv",
    "rtl/seed_table.sv",
    "rtl/peak_fifo.sv",
    "rtl/axil_regs.sv",
    "rtl/pfe_counters.sv",
    "rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "axi_clk",
      "period_ns": 14.286,
      "target_ns": 14.286
    },
    {
      "port": "rd_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_revision_a0.sv",
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=settings",
      "+test=settings_edge",
      "+test=framing",
      "+test=table",
      "+test=fifo_full",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_read",
      "+test=reset_all",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
