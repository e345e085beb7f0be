# ============================================================================
# mtp_sector.scan.tcl   sector scan swap and chains
# ============================================================================

set scan_map              {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                           sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
set scan_enable_port      scan_en
set scan_in_ports         {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports        {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_clock_port       core_clk
set sync_first_stage      {*.stage1 *.stage1$*}
