// ============================================================================
// gate_enable_forced.sv   bench with one clock gate held open
// ============================================================================

// Sector 0's lane-0 stale counter gate is forced open from time 0. The
// counter still holds whenever no event is due, so the ports are unchanged
// and only that gate's monitor can fail the run.
module gate_enable_forced;

    initial
        force dut.u_sector0.u_control_port.g_counter[0].u_stale_gate.enable = 1'b1;

endmodule

bind mtp_tb gate_enable_forced u_gate_enable_forced ();
