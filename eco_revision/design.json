{
  "top": "cutbank_asw",
  "files": [
    "build/eco_revision/src/rtl/asw_pkg.sv",
    "build/eco_revision/src/rtl/asw_clock_gate.sv",
    "build/eco_revision/src/rtl/asw_isolate.sv",
    "build/eco_revision/src/rtl/asw_sync.sv",
    "build/eco_revision/src/rtl/asw_reset_sync.sv",
    "build/eco_revision/src/rtl/asw_sram_lb64.sv",
    "build/eco_revision/src/rtl/asw_sram_lb16.sv",
    "build/eco_revision/src/rtl/asw_sram_win.sv",
    "build/eco_revision/src/rtl/asw_revision.sv",
    "build/eco_revision/src/rtl/asw_regs.sv",
    "build/eco_revision/src/rtl/asw_pix_in.sv",
    "build/eco_revision/src/rtl/asw_sched.sv",
    "build/eco_revision/src/rtl/asw_linebuf.sv",
    "build/eco_revision/src/rtl/asw_weight.sv",
    "build/eco_revision/src/rtl/asw_div.sv",
    "build/eco_revision/src/rtl/asw_lane.sv",
    "build/eco_revision/src/rtl/asw_winner.sv",
    "build/eco_revision/src/rtl/asw_disp_out.sv",
    "build/eco_revision/src/rtl/cutbank_asw.sv"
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
    "files": [
      "build/eco_revision/src/tb/asw_release_pkg.sv",
      "build/eco_revision/src/tb/asw_tb_model.sv",
      "build/eco_revision/src/tb/cutbank_asw_tb.sv"
    ],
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
