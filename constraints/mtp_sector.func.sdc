# ============================================================================
# mtp_sector.func.sdc   sector constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.3167 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional use, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional use, so the memories run on their own enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/mtp_sector.common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_out shows each chain's last register, which the tester reads only
# while shifting, so it has no functional budget.
set_false_path -to [get_ports scan_out*]
