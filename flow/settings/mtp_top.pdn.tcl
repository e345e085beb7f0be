# ============================================================================
# mtp_top.pdn.tcl   top power grid straps, buses and taps
# ============================================================================

# Straps are sized in top_pdn.tcl.
set supply_pins           {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$} VSS {^VSS$ ^VSS!$}}
set rail_width            0.44

# TopMetal1 straps of the column and channels continue the sector's own
# pattern, so each lies under a TopMetal2 strap of the sectors' pitch.
set topmetal1_width       6.00
set topmetal1_pitch       150.48

# Port strip pair, offsets from the core's west edge to the centres
set strip_strap_width     4.00
set strip_strap_offsets   {VDD 2.00 VSS 10.00}

# TopMetal2 straps over every TopMetal1 strap, north to south
set topmetal2_width       20.00
set strip_topmetal2_width 4.00
set topmetal2_min_overlap 2.00

# TopMetal1 buses in the north and south margins, outer to inner
set bus_nets              {VDD VSS}
set bus_width             22.00
set bus_spacing           4.00
set bus_core_gap          3.00

# Supply taps, as fractions of the core's width on each side. Each is a
# pair of TopMetal2 pins across both buses.
set tap_fractions         {0.166667 0.5 0.833333}
set tap_width             28.00
set tap_gap               6.00
set tap_grid              0.02
set tap_shift_limit       20.00

# TopMetal2 spacing beside wide lines (TM2.bR)
set wide_width            5.00
set wide_spacing          5.00
