# ============================================================================
# top_cts.tcl   clock trees balanced to the sectors, and repair
# ============================================================================

source flow/top_views.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports $held_ports]

set block [ord::get_db_block]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use

# ------------------------------------------------------------------- trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -max_skew $cts_max_skew
detailed_placement

# ---------------------------------------------------------------- repair
# The port budgets count from the mean clock arrival, so the constraints
# are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports $held_ports]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
foreach scene {slow fast} {
    puts [format "clock tree %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
set report $::env(OUT_DIR)/5_cts_timing.rpt
report_clock_latency                                                 >  $report
report_checks -path_delay max -scene slow -fields {slew cap fanout} >> $report
report_checks -path_delay min -scene fast                           >> $report

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/5_cts.odb
write_def $::env(OUT_DIR)/5_cts.def
