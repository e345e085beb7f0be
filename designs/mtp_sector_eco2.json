{
  "top": "mtp_sector",
  "files": [
    "build/eco2/src/rtl/mtp_pkg.sv",
    "build/eco2/src/rtl/mtp_clock_gate.sv",
    "build/eco2/src/rtl/mtp_sram_512x64.sv",
    "build/eco2/src/rtl/mtp_link_input.sv",
    "build/eco2/src/rtl/mtp_addr_gen.sv",
    "build/eco2/src/rtl/mtp_lane_queue.sv",
    "build/eco2/src/rtl/mtp_arbiter.sv",
    "build/eco2/src/rtl/mtp_read_crossbar.sv",
    "build/eco2/src/rtl/mtp_interp.sv",
    "build/eco2/src/rtl/mtp_crossing_close.sv",
    "build/eco2/src/rtl/mtp_sorter.sv",
    "build/eco2/src/rtl/mtp_control_port.sv",
    "build/eco2/src/rtl/mtp_bist_collar.sv",
    "build/eco2/src/rtl/mtp_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtp_tb",
    "instance": "dut.u_sector0",
    "files": [
      "build/eco2/src/rtl/mtp_sync.sv",
      "build/eco2/src/rtl/mtp_reset_sync.sv",
      "build/eco2/src/rtl/mtp_crossing_counter.sv",
      "build/eco2/src/rtl/mtp_merge.sv",
      "build/eco2/src/rtl/mtp_readout.sv",
      "build/eco2/src/rtl/mtp_reg_bridge.sv",
      "build/eco2/src/rtl/mtp_reg_file.sv",
      "build/eco2/src/rtl/mtp_mbist.sv",
      "build/eco2/src/rtl/mtp_tap.sv",
      "build/eco2/src/rtl/mtp_top.sv",
      "build/eco2/src/tb/mtp_model_pkg.sv",
      "build/eco2/src/tb/mtp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=tables",
      "+test=resets",
      "+test=bist",
      "+test=bc0",
      "+test=readout",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=lane",
      "+test=lane_random +seed=1",
      "+test=veto_all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/mtp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mtp_sector.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
