# ============================================================================
# mtp_top.floorplan.tcl   top outline, sector stack, east column and pins
# ============================================================================

# Outline. Four sectors of 2,780.16 x 691.74 um are stacked north to south,
# with plain channels of 8 rows between them:
#   4 x 691.74 + 3 x 30.24     = 2,857.68 um stack
#   777 rows x 3.78 um         = 2,937.06 um core height
#   (2,937.06 - 2,857.68) / 2  =    39.69 um margins, 10 rows at the south
# Across the core, a 20.16 um strip for the candidate port buffers stands
# west of the sectors, and the east column takes what is left, 399.84 um:
#   15.36 + 20.16 + 2,780.16 + 19.20 + 399.84 + 15.36 = 3,250.08 um
set die_area              {0 0 3250.08 2967.30}
set core_area             {15.36 15.12 3234.72 2952.18}
set site                  CoreSite

set track_pitch           {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42}
                           Metal4 {0.48 0.42} Metal5 {0.48 0.42} TopMetal1 {2.28 2.28}}
set min_routing_layer     Metal2
set max_routing_layer     TopMetal1

# Sectors, u_sector0 on top
set sector_master         mtp_sector
set sector_index_pattern  {sector\D{0,3}(\d)}
set port_strip_width      20.16
set south_margin          37.80
set channel_height        30.24

# East column and readout buffers, turned R90 so that their pins face east
# into the column's logic, one on each side of the core's middle.
set sram_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set column_gap            19.20
set buffer_gap            37.80
set halo_pin_edge         2.52
set halo_side             10.08

# Pins
set clock_port            core_clk
set pin_layer             Metal3
set pin_min_distance      1.26
set pin_corner_avoidance  20.0
