{
  "top": "minnow_im",
  "files": [
    "rtl/im_clock_gate.sv",
    "rtl/im_sync.sv",
    "rtl/im_reset_sync.sv",
    "rtl/im_sram_1024x64.sv",
    "rtl/im_cube_bank.sv",
    "rtl/im_cube_ctrl.sv",
    "rtl/im_in_buffer.sv",
    "rtl/im_out_buffer.sv",
    "rtl/im_log_magnitude.sv",
    "rtl/im_sorter.sv",
    "rtl/im_row_stats.sv",
    "rtl/im_rescale.sv",
    "rtl/im_excise.sv",
    "rtl/im_apb_regs.sv",
    "rtl/im_cdc_handshake.sv",
    "rtl/minnow_im.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minnow_im_tb",
    "files": [
      "tb/minnow_im_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=commit",
      "+test=extremes",
      "+test=clk_reset",
      "+test=apb_reset +shift=2000",
      "+test=reset_sweep +reset=clk +transfer=config",
      "+test=reset_sweep +reset=clk +transfer=counts",
      "+test=reset_sweep +reset=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minnow_im_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/minnow_im_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
