# ============================================================================
# mtp_sector.tcl   release 2.0 sector clock tree and power recovery
# ============================================================================

# ------------------------------------------------------------- clock gates
# Copies of a gate each drive a cluster of at most this many registers
# within this span (um, half perimeter).
set gate_master           sg13g2_slgcp_1
set gate_inputs           {CLK GATE SCE}
set gate_output           GCLK
set gate_cluster_size     8
set gate_cluster_span     200.0

# -------------------------------------------------------------- clock tree
# Sign-off holds register clock pins to 150 ps at typical. On release
# 1.3's routed sector the slow corner reads 1.51 times the typical slew
# (124.6 against 82.7 ps at the worst pin), and the routed slew 1.27 times
# the tree's own estimate (97.9 ps). An aim of 0.15 ns at slow thus comes
# to about 127 ps at typical.
#
# The root cell is picked by load from the whole list, at the clock port
# and below every gate alike. With sg13g2_buf_16 as the only root, each
# gate's copy drove one, 108 in all; the tree then takes sg13g2_buf_16 at
# the two roots alone and no other level needs it.
set cts_cluster_size      8
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew          0.15
set cts_max_slew          0.15

# ------------------------------------------------------------ spare leaves
# The leaf nearest each spare grid point keeps one load free. The tree is
# built with a stand-in register of the spare flop's cell at each point.
# A register moved off a full leaf goes to a leaf whose driver lies this
# near (um) and whose arrival differs by at most this much (ns, slow).
set spare_leaf_loads      7
set spare_leaf_sink       sg13g2_sdfrbpq_1
set spare_leaf_reach      250.0
set spare_leaf_skew       0.05

# --------------------------------------------------------- power recovery
# Slack that recovery leaves on every path, at the tree and after global
# route. With a margin of 0.20 ns, release 1.3's synthesis came to
# +0.266 ns at global route and +0.070 ns once routed and extracted, since
# most paths then lie near the margin; release 1.0 lost another 0.024 ns
# from the flow's final figure to sign-off (+1.080 to +1.056 ns, run r54).
# A margin of 0.40 ns leaves about 0.18 ns at sign-off.
set recover_percent       100
set recover_margin        0.40
set recover_design_args   [list -slew_margin $slew_margin -cap_margin $cap_margin]
