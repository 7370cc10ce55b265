{
  "top": "mackay_emu",
  "files": [
    "rtl/grade/mackay_pkg.sv",
    "rtl/mackay_clock_gate.sv",
    "rtl/mackay_sync.sv",
    "rtl/mackay_reset_sync.sv",
    "rtl/grade/mackay_sram_1024x64.sv",
    "rtl/mackay_rx_gate.sv",
    "rtl/mackay_fd_filter.sv",
    "rtl/mackay_bank_writer.sv",
    "rtl/mackay_sram_strip.sv",
    "rtl/mackay_readout.sv",
    "rtl/mackay_ctrl.sv",
    "rtl/mackay_cfg_cdc.sv",
    "rtl/mackay_ahb_regs.sv",
    "rtl/mackay_emu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8, "target_ns": 8},
    {"port": "hclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mackay_emu_tb",
    "files": ["tb/mackay_model.sv", "tb/mackay_emu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=gaps",
      "+test=crossfade",
      "+test=fullscale",
      "+test=strobes",
      "+test=registers",
      "+test=apply",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mackay_model.sv",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
