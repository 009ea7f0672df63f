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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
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
