# ============================================================================
# deep_global_route.tcl   release 1.3's global route with stage figures
# ============================================================================

source $::env(BASE_STAGE)
# Release 3.0's settings, or those of the level that TOP_SETTINGS names
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
} else {
    source flow/settings/deep/mtp_top.tcl
}
source flow/rev2_stage_report.tcl

estimate_parasitics -global_routing
stage_report 6_groute
