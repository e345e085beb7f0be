# ============================================================================
# mtp_top.place.tcl   top placement, port buffers and repair
# ============================================================================

# The column holds the logic at about a fifth of its rows, so the density
# only keeps each group of cells near its sector pins and ports.
set place_density         0.55
set layer_adjustment      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set max_fanout            8
set dont_use              {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set signal_wire_layer     Metal3
set clock_wire_layer      Metal4

# The flow aims below the constraints' slew limit of 1.0 ns, because
# sign-off's slow corner carries 12 % more wire capacitance than the flow's
# extraction rules.
set flow_max_transition   0.80

# Ports under case analysis in the constraints. The flow leaves them free,
# so that their trees are held to the slew limit and shift paths get hold
# repair; sign-off's modes hold them again.
set port_buffer           sg13g2_buf_4
set held_ports            {scan_en test_mode}
