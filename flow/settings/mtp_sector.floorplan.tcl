# ============================================================================
# mtp_sector.floorplan.tcl   sector outline, banks, keep-outs and pins
# ============================================================================

# Outline, from the first synthesis of the sector RTL (16,310 cells):
#   cells 266,298 um2 + four banks 600,410 um2  =   866,708 um2
#   at 52 % of the core                         = 1,666,746 um2
# The height holds two bank rows and the channel between them, and is set
# so that the strip stays near 4:1 with a channel near 280 um:
#   172 rows x 3.78 um            =   650.16 um core height
#   650.16 - 2 x 191.34           =   267.48 um channel
#   1,666,746 / 650.16            = 2,563.6 um, 5,341 sites of 0.48 um
# With margins of 16.80 um across and 15.12 um along, whole sites and
# rows, the die is 2,597.28 x 680.40 um (3.8:1) and the core 1,666,802 um2.
set die_area              {0 0 2597.28 680.40}
set core_area             {16.80 15.12 2580.48 665.28}
set site                  CoreSite

# Utilization of cells and banks over the core, in %, on the floorplan
# after synthesis and on the routed sector (Lenana-MTP Specification,
# section 7.1)
set utilization_synthesis {51.0 53.0}
set utilization_ceiling   58.0

# Tracks on the cells' own grid (0.48 um across, 0.42 um along the rows).
set track_pitch           {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42}
                           Metal4 {0.48 0.42} Metal5 {0.48 0.42} TopMetal1 {2.28 2.28}}
set min_routing_layer     Metal2
set max_routing_layer     TopMetal1

# Banks. The west end (link inputs, address generation, queues, arbiter)
# takes 480 um, and the banks of one row stand 40 um apart. The east end
# (sorter, output, control port, BIST collar) keeps the other 474 um.
# Banks 0 and 1 lie on the north edge, 2 and 3 on the south edge, even
# banks to the west.
set sram_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_index_pattern    {bank\D{0,3}(\d)}
set west_end_width        480.00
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
