# ============================================================================
# mtp_sector.cts.tcl   sector clock tree and its repair
# ============================================================================

# Port buffers, which drive the top's wires out of the sector
set port_buffer           sg13g2_buf_4

# Register tree. Liberty's fanout limit of 8 holds on clock nets too.
set cts_cluster_size      8
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_max_skew          0.15

# Bank clock. The banks' clock pins are taken off the register tree and fed
# by their own branch, which must reach them this far ahead of the mean
# register arrival at the slow corner. The west column lies 825 um further
# from the port than the east one, so the tolerance spans both columns.
set sram_clock_pins       {A_CLK A_BIST_CLK}
set sram_clock_lead       0.80
set sram_clock_tolerance  0.20
set sram_clock_buffer     sg13g2_buf_16
set sram_clock_delay      sg13g2_dlygate4sd1_1

# Repair after the tree, at both corners
set setup_margin          0.05
set hold_margin           0.10
