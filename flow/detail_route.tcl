# ============================================================================
# detail_route.tcl   detailed route of the sector
# ============================================================================

source flow/corner_views.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_guides $::env(GUIDE_FILE)

# ----------------------------------------------------------------- route
set violations $::env(OUT_DIR)/7_route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# --------------------------------------------------------------- checks
set antennas [check_antennas -report_file $::env(OUT_DIR)/7_route_antenna.rpt]
set markers 0
if {[file exists $violations] && [file size $violations] > 0} {
    set file [open $violations]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$markers == 0} {
        error "detailed route: no violation could be read from $violations"
    }
}
puts "detailed route: $markers router violations, $antennas antenna violations"

# ------------------------------------------------------------------ write
# The database is written either way, so that a failed route can be looked
# at, and the stage then stops on what is left.
write_db  $::env(OUT_DIR)/7_route.odb
write_def $::env(OUT_DIR)/7_route.def
if {$markers > 0 || $antennas > 0} {
    error "detailed route: $markers router violations and $antennas antenna violations left"
}
