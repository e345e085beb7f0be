# ============================================================================
# constraints.sdc   one clock for the two-partition case
# ============================================================================

create_clock -name clock -period 5.0 [get_ports clock]
set_propagated_clock [all_clocks]
set_input_delay  -clock clock 0.5 [get_ports data_in]
set_output_delay -clock clock 0.5 [get_ports data_out]
