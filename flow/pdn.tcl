# ============================================================================
# pdn.tcl   sector power grid
# ============================================================================
#
# The sector may spend 0.6 % of 1.2 V (7.2 mV) of static drop, about 30 mA
# a rail. The TopMetal1 straps are the block's supply pins, so the drop is
# what lies below them.
#
#   Logic: 16 mA over the 1.07 mm2 of core outside the banks, twice that
#   in the channel, 3.0e-8 A/um2. A Metal1 rail feeds 3.78 um of row,
#   1.1e-7 A/um, on 0.307 ohm/um (0.135 ohm/sq at 0.44 um). Between
#   TopMetal1 straps of one net, 150.48 um apart, it drops i r L^2 / 8 =
#   0.10 mV. Each stack from the rail to TopMetal1 (about 8 ohm) carries
#   17 uA, 0.14 mV.
#
#   Banks: a read at every cycle takes 6.9 mA (69 pJ at 120.24 MHz). The
#   periphery pins (VDD!) lie within 38.8 um of the pin edge, so a Metal5
#   pitch of 30.24 um puts at least one strap of each net over them. About
#   five TopMetal1 straps cross a bank. With half its current on one 2 um
#   Metal5 strap, each 150 um segment (7.8 ohm) carries 0.7 mA and drops
#   0.7 mV, plus 0.1 mV in the TopVia1 arrays.
#
# The worst sum is about 1 mV against 7.2 mV. The widths follow current
# density instead, so that Metal5 and TopMetal1 keep most of their tracks
# for the routes over the banks. At 70 % of the technology LEF's limits a
# 2 um Metal5 strap carries 2.8 mA and a Via4 cut 0.28 mA, against at most
# 0.35 mA at a segment end.
#
# Metal5 straps are drawn over the banks only. Over the logic they would
# run parallel to the Metal1 rails and join none of them, and the rails
# reach TopMetal1 directly.

source flow/views.tcl
read_db $::env(INPUT_DB)

# ------------------------------------------------------------ connections
dict for {net patterns} $supply_pins {
    foreach pattern $patterns {
        if {$net eq "VDD"} {
            add_global_connection -net $net -pin_pattern $pattern -power
        } else {
            add_global_connection -net $net -pin_pattern $pattern -ground
        }
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -------------------------------------------------------------- bank grid
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing $metal5_spacing -offset $metal5_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------ check
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db  $::env(OUT_DIR)/3_pdn.odb
write_def $::env(OUT_DIR)/3_pdn.def
