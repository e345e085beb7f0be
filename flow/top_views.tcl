# ============================================================================
# top_views.tcl   kit and sector views at the slow and fast corners
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set_thread_count $::env(THREADS)

foreach stage {floorplan scan pdn place cts route} {
    set settings flow/settings/$::env(DESIGN).$stage.tcl
    if {[file exists $settings]} {
        source $settings
    }
}
