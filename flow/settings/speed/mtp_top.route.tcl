# ============================================================================
# mtp_top.route.tcl   release 4.0 top routing, fill and extraction
# ============================================================================

source flow/settings/mtp_top.route.tcl

# The hold repair after the clock trim works on global-route estimates,
# as in release 3.0.
set trim_hold_margin      0.15
