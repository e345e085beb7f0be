# ============================================================================
# views.tcl   kit views and settings read by every stage
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

foreach stage {floorplan scan pdn place timing} {
    set settings flow/settings/$::env(DESIGN).$stage.tcl
    if {[file exists $settings]} {
        source $settings
    }
}
