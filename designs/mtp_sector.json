{
  "top": "mtp_sector",
  "files": [
    "rtl/mtp_pkg.sv",
    "rtl/mtp_clock_gate.sv",
    "rtl/mtp_sram_512x64.sv",
    "rtl/mtp_link_input.sv",
    "rtl/mtp_addr_gen.sv",
    "rtl/mtp_lane_queue.sv",
    "rtl/mtp_arbiter.sv",
    "rtl/mtp_read_crossbar.sv",
    "rtl/mtp_interp.sv",
    "rtl/mtp_crossing_close.sv",
    "rtl/mtp_sorter.sv",
    "rtl/mtp_control_port.sv",
    "rtl/mtp_bist_collar.sv",
    "rtl/mtp_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.3167, "target_ns": 8.3167}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mtp_tb",
    "instance": "dut.u_sector0",
    "files": [
      "rtl/mtp_sync.sv",
      "rtl/mtp_reset_sync.sv",
      "rtl/mtp_crossing_counter.sv",
      "rtl/mtp_merge.sv",
      "rtl/mtp_readout.sv",
      "rtl/mtp_reg_bridge.sv",
      "rtl/mtp_reg_file.sv",
      "rtl/mtp_mbist.sv",
      "rtl/mtp_tap.sv",
      "rtl/mtp_top.sv",
      "tb/mtp_model_pkg.sv",
      "tb/mtp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=collisions", "+test=tables", "+test=resets", "+test=bist", "+test=bc0", "+test=readout", "+test=saturation", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mtp_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mtp_sector.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
