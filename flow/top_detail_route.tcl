# ============================================================================
# top_detail_route.tcl   detailed route of the top
# ============================================================================

source flow/top_views.tcl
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
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "detailed route: $markers router violations, $antennas antenna violations"

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/7_route.odb
write_def $::env(OUT_DIR)/7_route.def
