{
  "top": "mtp_sector",
  "files": [
    "build/speed/src/rtl/mtp_pkg.sv",
    "build/speed/src/rtl/mtp_clock_gate.sv",
    "build/speed/src/rtl/mtp_sram_512x64.sv",
    "build/speed/src/rtl/mtp_link_input.sv",
    "build/speed/src/rtl/mtp_addr_gen.sv",
    "build/speed/src/rtl/mtp_lane_queue.sv",
    "build/speed/src/rtl/mtp_arbiter.sv",
    "build/speed/src/rtl/mtp_read_crossbar.sv",
    "build/speed/src/rtl/mtp_interp.sv",
    "build/speed/src/rtl/mtp_crossing_close.sv",
    "build/speed/src/rtl/mtp_sorter.sv",
    "build/speed/src/rtl/mtp_control_port.sv",
    "build/speed/src/rtl/mtp_bist_collar.sv",
    "build/speed/src/rtl/mtp_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5606,
      "target_ns": 7.5606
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
      "build/speed/src/rtl/mtp_sync.sv",
      "build/speed/src/rtl/mtp_reset_sync.sv",
      "build/speed/src/rtl/mtp_crossing_counter.sv",
      "build/speed/src/rtl/mtp_merge.sv",
      "build/speed/src/rtl/mtp_readout.sv",
      "build/speed/src/rtl/mtp_reg_bridge.sv",
      "build/speed/src/rtl/mtp_reg_file.sv",
      "build/speed/src/rtl/mtp_mbist.sv",
      "build/speed/src/rtl/mtp_tap.sv",
      "build/speed/src/rtl/mtp_top.sv",
      "build/speed/src/tb/mtp_model_pkg.sv",
      "build/speed/src/tb/mtp_tb.sv"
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
  "model": "build/speed/src/tb/mtp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mtp_sector_speed.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
