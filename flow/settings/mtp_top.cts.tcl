# ============================================================================
# mtp_top.cts.tcl   top clock trees and their repair
# ============================================================================

# Liberty's fanout limit of 8 holds on clock nets too. The sectors' clock
# pins count with the insertion delay of their timing view.
set cts_cluster_size      8
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_max_skew          0.15

# Repair after the tree, at both corners
set setup_margin          0.50
set hold_margin           0.10
