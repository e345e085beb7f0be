# ============================================================================
# mtp_sector.pdn.tcl   sector power grid straps
# ============================================================================

# Straps are sized in pdn.tcl. Metal5 offsets count from each bank's edge.
set supply_pins           {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$} VSS {^VSS$ ^VSS!$}}
set rail_width            0.44
set metal5_width          2.00
set metal5_pitch          30.24
set metal5_spacing        9.34
set metal5_offset         5.00
set topmetal1_width       6.00
set topmetal1_pitch       150.48
set topmetal1_offset      36.48
