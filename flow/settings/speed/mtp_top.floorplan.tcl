# ============================================================================
# mtp_top.floorplan.tcl   release 4.0 top outline and column
# ============================================================================

# Release 1.3's, unchanged
source flow/settings/mtp_top.floorplan.tcl
