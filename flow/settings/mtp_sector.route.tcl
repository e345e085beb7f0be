# ============================================================================
# mtp_sector.route.tcl   sector routing, antennas, fill and ECO
# ============================================================================

# Global route. Metal2 is kept sparse because crowding it slows the
# detailed router most; TopMetal1 shares its tracks with the supply straps.
set route_adjustment      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100

# Repair on global routes. Sign-off times the slow corner with 1.12 times
# the extracted capacitance and with coupling, which the estimates leave
# out, so slew and load keep this much of their limits in hand.
set slew_margin           20
set cap_margin            20
set case_ports            {scan_en test_mode}

# Worst slack at which global route hands on to detailed route
set groute_setup_floor    -0.10
set groute_hold_floor     0.00

# Antennas
set antenna_diode         sg13g2_antennanp
set antenna_margin        30

# Detailed route. The router stops after this many seconds or passes, and
# a route that ends with any violation stops the flow.
set route_time_limit      3600
set route_end_iteration   64

# Fill. Decap cells break Metal1 spacing (M1.b) next to some cells.
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set extraction_rules      $::env(PLATFORM_DIR)/rcx_patterns.rules
