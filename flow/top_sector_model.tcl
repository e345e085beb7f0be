# ============================================================================
# top_sector_model.tcl   estimated sector timing view for the top
# ============================================================================

source flow/views.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

# The view is written without the port drivers, since the top's own cells
# drive the sector's inputs.
set_drive 0 [all_inputs]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer

# A tree is built in this session only, so that the view carries an
# insertion delay near the routed sector's. The placed database is left
# as it is.
clock_tree_synthesis -sink_clustering_size $max_fanout -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name [file rootname [file tail $::env(MODEL)]] -cell_name $::env(DESIGN) \
    $::env(MODEL)
