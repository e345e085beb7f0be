# ============================================================================
# mtp_sector.scan.tcl   release 4.0 sector scan chain ends
# ============================================================================

# Release 2.0's chain-end list in release 1.3's register names: registers
# near the east edge that every core reset sets, so that each scan output
# is known after reset.
set scan_end_known {
    u_sorter.best_valid* u_sorter.second_valid* u_sorter.result* u_sorter.res_valid*
    u_control_port.stale_counter* u_control_port.full_counter* u_control_port.stat_*
    u_bist_collar.bist_fail* u_bist_collar.*_q$* u_bist_collar.read_stage* u_bist_collar.clear_stage*
}
