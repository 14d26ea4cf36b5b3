{
  "top": "cutbank_asw",
  "files": [
    "rtl/asw_pkg.sv",
    "rtl/asw_clock_gate.sv",
    "rtl/asw_isolate.sv",
    "rtl/asw_sync.sv",
    "rtl/asw_reset_sync.sv",
    "rtl/asw_sram_lb64.sv",
    "rtl/asw_sram_lb16.sv",
    "rtl/asw_sram_win.sv",
    "rtl/asw_revision.sv",
    "rtl/asw_regs.sv",
    "rtl/asw_pix_in.sv",
    "rtl/asw_sched.sv",
    "rtl/asw_linebuf.sv",
    "rtl/asw_weight.sv",
    "rtl/asw_div.sv",
    "rtl/asw_lane.sv",
    "rtl/asw_winner.sv",
    "rtl/asw_disp_out.sv",
    "rtl/cutbank_asw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "aclk", "period_ns": 16.667, "target_ns": 16.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cutbank_asw_tb",
    "files": ["tb/asw_release_pkg.sv", "tb/asw_tb_model.sv", "tb/cutbank_asw_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullload",
      "+test=halfload",
      "+test=idle",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=backpressure",
      "+test=align",
      "+test=narrow",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asw_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cutbank_asw.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_row", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
