# ============================================================================
# mtp_sector.lead.tcl   release 4.0 sector lead report settings
# ============================================================================

source flow/settings/mtp_sector.floorplan.tcl
source flow/settings/mtp_sector.cts.tcl

# Four banks, each clocked ahead of the registers by its own branch
set lead_macro_count      4
set lead_sector_count     0

# The tree aims the banks 0.80 ns ahead on placement estimates, and
# routing moves the registers' mean arrival later, to 0.84 to 0.89 ns on
# sign-off's parasitics (run r115). The report judges the window of 0.5
# to 1.3 ns that the Lenana-MTP Specification, section 16.3, derives.
set sram_clock_lead       0.90
set sram_clock_tolerance  0.40

# Placement repair leaves one buffer on each bank output's short net
# before its read register, which stands beside the pin.
set lead_read_alone       0
