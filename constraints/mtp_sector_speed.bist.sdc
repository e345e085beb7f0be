# ============================================================================
# mtp_sector_speed.bist.sdc   speed grade sector constraints, memory BIST mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.5606 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs the function at the core clock with scan enable low.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low, so the memories run on their own enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/mtp_sector_speed.common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan flops time their scan inputs whatever scan_en holds, so the
# scan ports keep a budget at the core clock.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_edge -max 4.5 $scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 4.5 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs
