# ============================================================================
# mtp_top.pdn.tcl   release 4.0 top power grid
# ============================================================================

# Release 1.3's, unchanged
source flow/settings/mtp_top.pdn.tcl
