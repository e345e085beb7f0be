# ============================================================================
# mtp_top.scan.tcl   top scan swap and chains
# ============================================================================

set scan_map              {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                           sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
set scan_enable_port      scan_en
set sync_first_stage      {*.stage1 *.stage1$*}

# Only core_clk and reg_clk flops are swapped. The TAP's tck flops stay
# plain and off the chains.
set scan_clocks           {core_clk reg_clk}

# The top's own chains, each within one clock. The 994 core_clk flops of
# the first synthesis share three chains and the 89 reg_clk flops take
# the fourth. Chains 0 to 15 belong to the sectors.
set scan_chains {
    {scan_in[16] scan_out[16] core_clk}
    {scan_in[17] scan_out[17] core_clk}
    {scan_in[18] scan_out[18] core_clk}
    {scan_in[19] scan_out[19] reg_clk}
}
