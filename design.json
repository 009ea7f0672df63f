{
  "top": "hsu",
  "files": [
    "rtl/hsu_clock_gate.sv",
    "rtl/hsu_sync2.sv",
    "rtl/hsu_reset_sync.sv",
    "rtl/line_sram.sv",
    "rtl/hsu_reset.sv",
    "rtl/reg_front.sv",
    "rtl/reg_file.sv",
    "rtl/regs.sv",
    "rtl/ras_in.sv",
    "rtl/bank_pair.sv",
    "rtl/lbuf.sv",
    "rtl/mask.sv",
    "rtl/line_setup.sv",
    "rtl/xbar_select.sv",
    "rtl/xbar.sv",
    "rtl/seam_row.sv",
    "rtl/lane_seam.sv",
    "rtl/lane.sv",
    "rtl/fire.sv",
    "rtl/read_control.sv",
    "rtl/readout.sv",
    "rtl/hsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "hsu_tb",
    "files": [
      "model/hsu_model.sv",
      "tb/hsu_scoreboard.sv",
      "tb/hsu_raster_source.sv",
      "tb/hsu_head_sink.sv",
      "tb/hsu_register_master.sv",
      "tb/hsu_port_checks.sv",
      "tb/hsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=offsets +seed=3",
      "+test=backpressure +seed=4",
      "+test=raster_errors +seed=5",
      "+test=fires +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=reset_min +seed=9",
      "+test=mask_rows +seed=10",
      "+test=reset_tiles +seed=11",
      "+test=tile_write_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsu_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
