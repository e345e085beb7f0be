# ============================================================================
# mtp_sector.floorplan.tcl   sector outline, banks, keep-outs and pins
# ============================================================================

# Outline. The core holds four banks of 784.48 x 191.34 um (600,412 um2)
# and the standard cells of the first synthesis. At 52 % of the core counted
# as cells plus macros, and 4:1, the plan gives about 2,780 x 695 um. The
# height is set by two bank rows and the channel between them:
#   175 rows x 3.78 um         = 661.50 um core height
#   661.50 - 2 x 191.34        = 278.82 um channel
#   661.50 + 2 x 15.12 margin  = 691.74 um die height
# The width is 5,722 sites of 0.48 um (2,746.56 um) plus 16.80 um margins,
# so the core is 1,816,849 um2 and 52 % of it leaves 344,350 um2 of cells.
# Margins are whole rows and sites, so rows and tracks start on the core.
set die_area              {0 0 2780.16 691.74}
set core_area             {16.80 15.12 2763.36 676.62}
set site                  CoreSite
set utilization_band      {45.0 60.0}

# Tracks on the cells' own grid (0.48 um across, 0.42 um along the rows).
set track_pitch           {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42}
                           Metal4 {0.48 0.42} Metal5 {0.48 0.42} TopMetal1 {2.28 2.28}}
set min_routing_layer     Metal2
set max_routing_layer     TopMetal1

# Banks. The west end (link inputs, address generation, queues, arbiter)
# takes 560 um, and the banks of one row stand 40 um apart. Banks 0 and 1 lie
# on the north edge, 2 and 3 on the south edge, even banks to the west.
set sram_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_index_pattern    {bank\D{0,3}(\d)}
set west_end_width        560.16
set bank_gap              40.32

# Keep-outs around the banks, in um.
set halo_pin_edge         2.52
set halo_side             10.08

# Pins
set west_pins             {cand0_* cand1_*}
set clock_port            core_clk
set pin_layer             Metal3
set pin_min_distance      1.26
set pin_corner_avoidance  20.0
