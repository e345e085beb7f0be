# ============================================================================
# mtp_top.place.tcl   release 4.0 top placement and repair
# ============================================================================

# Release 1.3's, unchanged
source flow/settings/mtp_top.place.tcl
