# ============================================================================
# mtp_sector.tcl   release 2.0 sector clock tree and power recovery
# ============================================================================

# ------------------------------------------------------------- clock gates
# Copies of a gate each drive a cluster of at most this many registers
# within this span (um, half perimeter). Every gate keeps its registers
# whole and stands at their centre. Copies per cluster of eight raised the
# clock network from 2.82 to 3.97 mW (runs r70 and r69): sg13g2_slgcp_1
# drives no cluster within the slew aim, so the tree put a buffer behind
# each of the 197 copies and drove their clock pins from the ungated tree.
set gate_master           sg13g2_slgcp_1
set gate_inputs           {CLK GATE SCE}
set gate_output           GCLK
set gate_cluster_size     64
set gate_cluster_span     1.0e6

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
# Recovery is off. At margins of 0.40 and 0.80 ns it left the sector at
# 39.31 and 39.22 mW and +0.08 ns of setup after routing, against 39.17 mW
# and +0.36 ns without it (runs r70 to r72): the cells are already the
# smallest that synthesis has, and the downsized paths come back from
# global route about 1 ns worse whatever the margin.
# Slack that recovery leaves on every path, at the tree and after global
# route. With a margin of 0.20 ns, release 1.3's synthesis came to
# +0.266 ns at global route and +0.070 ns once routed and extracted, since
# most paths then lie near the margin; release 1.0 lost another 0.024 ns
# from the flow's final figure to sign-off (+1.080 to +1.056 ns, run r54).
# A margin of 0.40 ns leaves about 0.18 ns at sign-off.
set recover_percent       0
set recover_margin        0.40
set recover_design_args   [list -slew_margin $slew_margin -cap_margin $cap_margin]
