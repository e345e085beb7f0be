# ============================================================================
# mtp_sector.tcl   release 4.0 sector clock tree and repair
# ============================================================================

# -------------------------------------------------------------- clock tree
# The RTL's own clock gates are release 1.3's, and the reports count them.
set gate_master           sg13g2_slgcp_1

# Release 2.0's tree settings, whose settings file gives the slew aim.
set cts_cluster_size      8
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew          0.15
set cts_max_slew          0.15

# ----------------------------------------------------------- bank clock lead
set sram_clock_lead       0.80
set sram_clock_tolerance  0.20

# ------------------------------------------------------------ spare leaves
# The corner points of the east end lie over 200 um from their leaves, and
# a register moved off a full leaf there found no leaf within 250 um.
set spare_leaf_loads      7
set spare_leaf_sink       sg13g2_sdfrbpq_1
set spare_leaf_reach      300.0
set spare_leaf_skew       0.05

# --------------------------------------------------------- power recovery
set recover_percent       0
set recover_margin        0.40
set recover_design_args   [list -slew_margin $slew_margin -cap_margin $cap_margin]

# ------------------------------------------------------------ reroute ECO
# Sign-off's extraction of run r112 found two inputs of spare group 11
# open on their tie net (no parasitics at spare_g11_aoi0/A1 and
# spare_g11_aoi220/A1), which the router's own check and extraction
# take as joined. That net is routed again after the spare stage.
set reroute_nets          {spare_g11_tie2}

# Sign-off's antenna check of run r117 found the BIST address bit 8 of
# bank 2 at a ratio of 207 on Metal4, against 200, where the router's own
# check passes it. That pin gets a diode of its own.
set reroute_diode_pins    {u_bank2.u_macro/A_BIST_ADDR[8]}
set antenna_pin           A
