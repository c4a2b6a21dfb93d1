{
  "top": "kangaroo_tnr",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/delay_line.v",
    "rtl/word_buffer.v",
    "rtl/window_sad.v",
    "rtl/noise_model.v",
    "rtl/motion_loop.v",
    "rtl/temporal_filter.v",
    "rtl/hdr_merge.v",
    "rtl/pixel_input.v",
    "rtl/row_reorder.v",
    "rtl/history_fifo.v",
    "rtl/apb_registers.v",
    "rtl/config_sync.v",
    "rtl/status_sync.v",
    "rtl/kangaroo_tnr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "kangaroo_tnr_tb",
    "files": [
      "tb/kangaroo_tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config_frames",
      "+test=pix_reset",
      "+test=apb_reset",
      "+test=underrun",
      "+test=writeback_stall",
      "+test=history_start",
      "+test=random",
      "+test=missing_rows",
      "+test=history_restart",
      "+test=read_ahead_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block_model.cpp",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/kangaroo_tnr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merged_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
