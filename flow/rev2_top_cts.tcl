# ============================================================================
# rev2_top_cts.tcl   top clock trees for power and recovery
# ============================================================================

source $::env(VIEWS_TCL)
source $::env(REV2_SETTINGS)
source flow/settings/spares.tcl
source $::env(SPARE_SETTINGS)
source flow/rev2_spare_points.tcl
source flow/rev2_stage_report.tcl
read_db $::env(INPUT_DB)
flow_constraints

set block [ord::get_db_block]
set out   $::env(OUT_DIR)

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use

# ------------------------------------------------------------------- trees
# Stand-ins beside the registers nearest the spare grid points hold a free
# load on the core clock's leaves nearest them, as in the sector.
set points    [spare_grid_points $block]
set stand_ins [place_stand_ins $block $points $clock_port $spare_leaf_sink]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones
puts "spare leaves: [remove_stand_ins $block $stand_ins] tree buffers left without a load removed"
detailed_placement

set ::clock_tree_built 1
flow_constraints
estimate_parasitics -placement

set moves [free_spare_leaves $block $points $clock_port]
foreach move $moves {
    puts "spare leaves: moved $move"
}

# ---------------------------------------------------------------- recovery
estimate_parasitics -placement
report_power -scene slow > $out/5_cts_power_before.rpt
repair_timing -recover_power $recover_percent -setup_margin $recover_margin
repair_design {*}$recover_design_args
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------- reports
estimate_parasitics -placement
report_power -scene slow > $out/5_cts_power.rpt
stage_report 5_cts
report_clock_latency > $out/5_cts_latency.rpt

set report [open $out/5_cts_clock.rpt w]
foreach scene {slow fast} {
    puts $report [format "%-5s mean register arrival %.3f ns" $scene [mean_clock_arrival $clock_port $scene]]
}
lassign [spare_leaf_lines $block $points $clock_port] lines full
foreach line [concat $lines [lmap move $moves {string cat "spare leaf move: " $move}]] {
    puts $report $line
}
close $report
if {$full > 0} {
    error "spare leaves: $full leaves nearest a spare point hold more than $spare_leaf_loads loads"
}
stage_guard 5_cts

# ------------------------------------------------------------------ write
write_db  $out/5_cts.odb
write_def $out/5_cts.def
