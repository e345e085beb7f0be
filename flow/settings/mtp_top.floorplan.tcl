# ============================================================================
# mtp_top.floorplan.tcl   top outline, sector stack, east column and pins
# ============================================================================

# Outline. The die follows the sector's own size, read from its abstract.
# Four sectors are stacked north to south with plain channels of 7 rows.
# The north and south margins outside the core hold the TopMetal1 supply
# buses, so no row lies under them. Across, a 20.16 um strip for the
# candidate port buffers stands west of the sectors and the east column
# east of them. For the sector of 2,597.28 x 680.40 um:
#   4 x 680.40 + 3 x 26.46                       = 2,800.98 um core height
#   2,800.98 + 2 x 52.92                         = 2,906.82 um die height
#   15.36 + 20.16 + 2,597.28 + 19.20 + 399.84 + 15.36 = 3,067.20 um die width
set core_margin_x         15.36
set core_margin_y         52.92
set site                  CoreSite

set track_pitch           {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42}
                           Metal4 {0.48 0.42} Metal5 {0.48 0.42} TopMetal1 {2.28 2.28}}
set min_routing_layer     Metal2
set max_routing_layer     TopMetal1

# Sectors, u_sector0 on top
set sector_master         mtp_sector
set sector_index_pattern  {sector\D{0,3}(\d)}
set port_strip_width      20.16
set channel_height        26.46
set channel_limit         30.00

# East column and readout buffers, turned R90 so that their pins face east
# into the column's logic, one on each side of the core's middle.
set sram_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set column_gap            19.20
set column_width          399.84
set buffer_gap            37.80
set halo_pin_edge         2.52
set halo_side             10.08

# Pins
set clock_port            core_clk
set pin_layer             Metal3
set pin_min_distance      1.26
set pin_corner_avoidance  20.0
