// ============================================================================
// full_counter_stuck.sv   bench with one FULL counter held at 0
// ============================================================================

// Sector 2's lane-1 FULL counter is held at 0 from time 0. Its gate and
// stat_full still follow the full events, so DISCARD_STATUS and the gate
// monitors see the design as it is and only the counter's reads can fail.
module full_counter_stuck;

    initial
        force dut.u_sector2.u_control_port.g_counter[1].full_value = 16'd0;

endmodule

bind mtp_tb full_counter_stuck u_full_counter_stuck ();
