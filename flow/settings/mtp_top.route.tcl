# ============================================================================
# mtp_top.route.tcl   top routing, antennas, fill and extraction
# ============================================================================

# Global route. Metal2 is kept sparse because crowding it slows the
# detailed router most; TopMetal1 shares its tracks with the supply straps.
set min_routing_layer     Metal2
set max_routing_layer     TopMetal1
set route_adjustment      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100

# Antennas. The sector's abstract carries no antenna values, so every net
# across its edge gets a diode beside the sector pin or the top's gate.
set antenna_diode         sg13g2_antennanp
set antenna_pin           A
set antenna_offset        2.00
set antenna_far_limit     20.00
set antenna_margin        30

# Detailed route. A run that still has violations after its time limit
# is stopped and judged a failure.
set route_time_limit      3600
set route_end_iteration   64

# Repair on extracted wires. Sign-off's slow corner carries 12 % more
# capacitance than the extraction rules, which these margins cover.
set eco_rounds            4
set eco_setup_margin      0.80
set eco_slew_margin       25
set eco_cap_margin        20

# Fill. Decap cells break Metal1 spacing (M1.b) next to some cells.
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set extraction_rules      $::env(PLATFORM_DIR)/rcx_patterns.rules
