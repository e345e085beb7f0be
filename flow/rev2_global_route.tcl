# ============================================================================
# rev2_global_route.tcl   release 1.3's global route, then power recovery
# ============================================================================

source $::env(BASE_STAGE)
source $::env(REV2_SETTINGS)
source flow/rev2_stage_report.tcl

# ---------------------------------------------------------------- recovery
# On the global routes, as at the tree, cells on paths with more than the
# recovery margin are downsized, and the design and timing repaired after.
# The sector's summary of the release 1.3 stage is kept under a name of
# its own.
if {[file exists $::env(OUT_DIR)/6_groute_metrics.txt]} {
    file rename -force $::env(OUT_DIR)/6_groute_metrics.txt $::env(OUT_DIR)/6_groute_repair_metrics.txt
}
estimate_parasitics -global_routing
report_power -scene slow > $::env(OUT_DIR)/6_groute_power_before.rpt
global_route -start_incremental
repair_timing -recover_power $recover_percent -setup_margin $recover_margin
unset_case_analysis [get_ports $case_ports]
repair_design {*}$recover_design_args
flow_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $::env(OUT_DIR)/6_groute_antenna.rpt]
if {$antennas > 0} {
    error "global route: $antennas antenna violations left after recovery"
}

# ----------------------------------------------------------------- figures
estimate_parasitics -global_routing
report_power -scene slow > $::env(OUT_DIR)/6_groute_power.rpt
stage_report 6_groute
stage_guard 6_groute

# ------------------------------------------------------------------ write
write_guides $::env(OUT_DIR)/6_groute.guide
write_db  $::env(OUT_DIR)/6_groute.odb
write_def $::env(OUT_DIR)/6_groute.def
