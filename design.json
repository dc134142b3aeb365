{
  "top": "cdlr",
  "files": [
    "rtl/cdlr_pkg.sv",
    "rtl/cdlr.sv",
    "rtl/cdlr_absdiff.sv",
    "rtl/cdlr_apb_regs.sv",
    "rtl/cdlr_axi_wr.sv",
    "rtl/cdlr_cdc.sv",
    "rtl/cdlr_cdef_filter.sv",
    "rtl/cdlr_dir_core.sv",
    "rtl/cdlr_dir_search.sv",
    "rtl/cdlr_icg.sv",
    "rtl/cdlr_lane.sv",
    "rtl/cdlr_link_rx.sv",
    "rtl/cdlr_out.sv",
    "rtl/cdlr_param_regs.sv",
    "rtl/cdlr_reset_sync.sv",
    "rtl/cdlr_rst_ctrl.sv",
    "rtl/cdlr_scoreboard.sv",
    "rtl/cdlr_seq.sv",
    "rtl/cdlr_seq_box.sv",
    "rtl/cdlr_seq_cdef.sv",
    "rtl/cdlr_seq_geom.sv",
    "rtl/cdlr_seq_rlb.sv",
    "rtl/cdlr_seq_stripe.sv",
    "rtl/cdlr_sgr_box.sv",
    "rtl/cdlr_sgr_combine.sv",
    "rtl/cdlr_sram_128x64.sv",
    "rtl/cdlr_sram_256x128.sv",
    "rtl/cdlr_sram_256x64.sv",
    "rtl/cdlr_sync.sv",
    "rtl/cdlr_wiener.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdlr_tb",
    "files": [
      "tb/tb_apb_master.sv",
      "tb/tb_axi_monitor.sv",
      "tb/tb_axi_slave.sv",
      "tb/cdlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic8",
      "+test=basic10",
      "+test=streams",
      "+test=latency",
      "+test=late_tdn",
      "+test=errors",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=axi_bp",
      "+test=gaps",
      "+test=grid2x2_10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cdlr_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification"
    ]
  }
}
