# ============================================================================
# top_eco.tcl   repair of the routed top on extracted wires
# ============================================================================

source flow/top_views.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports $held_ports]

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
}

# ---------------------------------------------------------------- repair
# Sign-off extracts the slow corner with 12 % more capacitance than the
# rules give, so slew, load and setup keep margins for it.
slack_summary "eco: before"
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -design_args [list -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin] \
    -route_args [list -droute_time_limit $route_time_limit]
slack_summary "eco: after"

set antennas [check_antennas -report_file $::env(OUT_DIR)/8_eco_antenna.rpt]
set violations $::env(OUT_DIR)/8_eco_drc.rpt
detailed_route -check_only -output_drc $violations
set markers 0
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "eco: $markers router violations, $antennas antenna violations"

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/8_eco.odb
write_def $::env(OUT_DIR)/8_eco.def
