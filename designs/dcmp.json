{
  "top": "dcmp",
  "files": [
    "rtl/lib/dcmp_sync.sv",
    "rtl/lib/dcmp_rst_sync.sv",
    "rtl/lib/dcmp_icg.sv",
    "rtl/lib/dcmp_clamp.sv",
    "rtl/lib/dcmp_sram_256x128.sv",
    "rtl/lib/dcmp_sram_128x64.sv",
    "rtl/lib/dcmp_sram_64x256.sv",
    "rtl/lane/dcmp_lane_input.sv",
    "rtl/lane/dcmp_lane_parser.sv",
    "rtl/lane/dcmp_lane_copy.sv",
    "rtl/lane/dcmp_lane_crc.sv",
    "rtl/lane/dcmp_lane_line.sv",
    "rtl/lane/dcmp_lane.sv",
    "rtl/top/dcmp_fifo.sv",
    "rtl/top/dcmp_pipe.sv",
    "rtl/top/dcmp_relay.sv",
    "rtl/top/dcmp_outbuf.sv",
    "rtl/top/dcmp_cmd.sv",
    "rtl/top/dcmp_desc.sv",
    "rtl/top/dcmp_window.sv",
    "rtl/top/dcmp_retire.sv",
    "rtl/top/dcmp_dispatch.sv",
    "rtl/top/dcmp_axi_rd.sv",
    "rtl/top/dcmp_lane_iso.sv",
    "rtl/top/dcmp_line_col.sv",
    "rtl/top/dcmp_line_arb.sv",
    "rtl/top/dcmp_axi_wr.sv",
    "rtl/top/dcmp_cpl.sv",
    "rtl/top/dcmp_regs.sv",
    "rtl/top/dcmp_pwr.sv",
    "rtl/top/dcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb_pkg.sv",
      "tb/dcmp_tb_axi_mem.sv",
      "tb/dcmp_tb_axi_check.sv",
      "tb/dcmp_tb_cmd_driver.sv",
      "tb/dcmp_tb_cpl_checker.sv",
      "tb/dcmp_tb_reg_master.sv",
      "tb/dcmp_tb_pwr_ctrl.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=far_latency",
      "+test=incompressible",
      "+test=cancel",
      "+test=fence",
      "+test=errors",
      "+test=stalls",
      "+test=offsets",
      "+test=power",
      "+test=resets",
      "+test=regs",
      "+test=rules"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcmp_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "dcmp_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/dcmp/config.mk", "sdc": ["constraints/dcmp/func.sdc"]},
  "goal": {"figure": "bench_write_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
