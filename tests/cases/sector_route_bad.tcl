# ============================================================================
# sector_route_bad.tcl   detailed route cut short, which must stop the stage
# ============================================================================

# The router gets one pass and no exact solver, and leaves violations.
rename detailed_route full_detailed_route
proc detailed_route {args} {
    set at [lsearch -exact $args -droute_end_iter]
    set args [lreplace $args $at [expr {$at + 1}] -droute_end_iter 1]
    full_detailed_route {*}$args -quick
}

source flow/detail_route.tcl
