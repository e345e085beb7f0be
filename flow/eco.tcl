# ============================================================================
# eco.tcl   repair of the routed sector on extracted wires
# ============================================================================

source flow/corner_views.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_extraction_rules_file $extraction_rules

proc slack_summary {label} {
    extract_parasitics -for_timing
    foreach scene {slow fast} {
        puts [format "%s %s: setup %.3f ns, hold %.3f ns" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ------------------------------------------------------------------ before
lassign [slack_summary "eco: before"] setup hold

# ------------------------------------------------------------------ repair
# Each round repairs on the extracted wires, places the changed cells and
# routes again only the nets that they touch.
set round 0
while {($setup < $setup_margin / 2 || $hold < 0.0) && $round < 3} {
    incr round
    global_route -start_incremental
    if {$setup < $setup_margin / 2} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/8_eco_drc.rpt -droute_end_iter $route_end_iteration \
        -droute_time_limit $route_time_limit -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    lassign [slack_summary "eco: round $round"] setup hold
}
puts "eco: $round rounds"

set antennas [check_antennas -report_file $::env(OUT_DIR)/8_eco_antenna.rpt]
set violations $::env(OUT_DIR)/8_eco_drc.rpt
set markers 0
if {$round > 0 && [file exists $violations] && [file size $violations] > 0} {
    set file [open $violations]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$markers == 0} {
        error "eco: no violation could be read from $violations"
    }
}
puts "eco: $markers router violations, $antennas antenna violations"

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/8_eco.odb
write_def $::env(OUT_DIR)/8_eco.def
if {$markers > 0 || $antennas > 0} {
    error "eco: $markers router violations and $antennas antenna violations left"
}
