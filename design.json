{
  "top": "azov_decon",
  "files": [
    "rtl/azov_decon.v",
    "rtl/decon_ahb.v",
    "rtl/decon_ahb_core.v",
    "rtl/decon_ahb_slave.v",
    "rtl/decon_axis_in.v",
    "rtl/decon_clock_gate.v",
    "rtl/decon_complex_multiplier.v",
    "rtl/decon_delay_line.v",
    "rtl/decon_diagonal_rotator.v",
    "rtl/decon_engine.v",
    "rtl/decon_ict.v",
    "rtl/decon_inverse_wire_transform.v",
    "rtl/decon_oct.v",
    "rtl/decon_quarter_rotator.v",
    "rtl/decon_reset_sync.v",
    "rtl/decon_roi.v",
    "rtl/decon_round_sat.v",
    "rtl/decon_sdf_stage.v",
    "rtl/decon_specmul.v",
    "rtl/decon_sram_2p256x32.v",
    "rtl/decon_sram_sp512x64.v",
    "rtl/decon_sync.v",
    "rtl/decon_twiddle_rom.v",
    "rtl/decon_twiddle_rotator.v",
    "rtl/decon_wire_transform.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "azov_decon_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/decon_scoreboard.sv",
      "tb/azov_decon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_group",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=regs",
      "+test=spectrum",
      "+test=framing",
      "+test=numbering",
      "+test=fullscale",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decon_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
