# ============================================================================
# mtp_sector.place.tcl   sector placement and repair
# ============================================================================

set place_density         0.62
set layer_adjustment      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set max_fanout            8
set dont_use              {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set signal_wire_layer     Metal3
set clock_wire_layer      Metal4
