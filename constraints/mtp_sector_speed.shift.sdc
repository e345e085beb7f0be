# ============================================================================
# mtp_sector_speed.shift.sdc   speed grade sector constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is high while shifting, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high while shifting, so the memories' enables are held low.
set_case_analysis 1 [get_ports test_mode]

source constraints/mtp_sector_speed.common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_edge -max 10.0 $scan_inputs
set_input_delay  {*}$core_edge -min  0.0 $scan_inputs
set_output_delay {*}$core_edge -max 10.0 $scan_outputs
set_output_delay {*}$core_edge -min  0.0 $scan_outputs
