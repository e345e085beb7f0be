# ============================================================================
# speed_paths.tcl   worst setup path to every endpoint, as JSON
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set ::clock_tree_built [expr {$::env(PARASITICS) ne "placement"}]
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------- parasitics
# Estimates take the flow's own wire layers and extraction rules.
set_wire_rc -signal -layer $::env(SIGNAL_LAYER)
set_wire_rc -clock  -layer $::env(CLOCK_LAYER)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
switch -- $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef {
        if {![file exists $::env(SPEF_FILE)]} {
            puts "paths: cannot run: no parasitics file $::env(SPEF_FILE)"
            exit 1
        }
        read_spef $::env(SPEF_FILE)
    }
    default {
        puts "paths: cannot run: parasitics '$::env(PARASITICS)' is none of placement, global_routing, spef"
        exit 1
    }
}

# ------------------------------------------------------------------ paths
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -format json > $::env(OUT_FILE)
