# ============================================================================
# speed_global_route.tcl   global route, repair and spare leaves
# ============================================================================

source $::env(BASE_STAGE)
source $::env(REV2_SETTINGS)
source flow/rev2_stage_report.tcl
source flow/settings/spares.tcl
source $::env(SPARE_SETTINGS)
source flow/rev2_spare_points.tcl

# Antenna diodes stand on clock nets here, beside the clock port among
# them, and are no registers of a leaf.
rename clock_leaves clock_leaves_with_diodes
proc clock_leaves {block port gate_master} {
    set leaves [dict create]
    dict for {net entry} [clock_leaves_with_diodes $block $port $gate_master] {
        lassign $entry registers others
        set registers [lmap iterm $registers {
            expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
        }]
        if {[llength $registers] > 0} {
            dict set leaves $net [list $registers $others]
        }
    }
    return $leaves
}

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

# Legalizing after the repair moves tree buffers, which can change the
# leaf nearest a spare point, so those leaves are freed again here.
set block [ord::get_db_block]
foreach move [free_spare_leaves $block [spare_grid_points $block] $clock_port] {
    puts "spare leaves: moved $move"
}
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
