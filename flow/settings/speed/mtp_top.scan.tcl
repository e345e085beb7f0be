# ============================================================================
# mtp_top.scan.tcl   release 4.0 top scan chain ends
# ============================================================================

source flow/settings/mtp_top.scan.tcl

# Core registers that every core reset sets. The top's core chains end on
# the last of them in their band, so that each scan output is known after
# reset (the reg_clk chain ends on an asynchronously reset flop as before).
set scan_end_known {
    u_reg_file.accept_latency* u_reg_file.accept_overrun* u_reg_file.access_done* u_reg_file.discard_status*
    u_reg_file.state* u_reg_file.ctl_req* u_merge.out_valid* u_merge.stage1_valid*
    u_readout.fill_count* u_readout.write_pointer* u_readout.ro_valid* u_readout.pending*
    u_mbist.fail_flags* u_mbist.address* u_mbist.state* u_mbist.running* u_mbist.done*
    u_crossing.crossing* u_crossing.start_line* u_crossing.close_crossing* u_crossing.phase*
}
