{
  "top": "nlc_top",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/nlc_top_pkg.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_tile_round.sv",
    "rtl/nlc_tile_term.sv",
    "rtl/nlc_tile_adder.sv",
    "rtl/nlc_tile_accumulator.sv",
    "rtl/nlc_tile.sv",
    "rtl/nlc_reset.sv",
    "rtl/nlc_axi_regs.sv",
    "rtl/nlc_kernel_store.sv",
    "rtl/nlc_kernel_ctrl.sv",
    "rtl/nlc_lms.sv",
    "rtl/nlc_lms_error.sv",
    "rtl/nlc_input_window.sv",
    "rtl/nlc_ring_sram.sv",
    "rtl/nlc_ring.sv",
    "rtl/nlc_feed.sv",
    "rtl/nlc_coef_delay.sv",
    "rtl/nlc_output.sv",
    "rtl/nlc_passthrough.sv",
    "rtl/nlc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nlc_tb",
    "files": [
      "tb/nlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=history",
      "+test=terms",
      "+test=kernel",
      "+test=offsets",
      "+test=gating",
      "+test=axireset",
      "+test=resets",
      "+test=saturate",
      "+test=phase",
      "+test=random",
      "+test=adapt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "nlc_tile",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlc_top/config.mk",
    "sdc": [
      "constraints/nlc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
