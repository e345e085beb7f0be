# ============================================================================
# mtp_top.func.sdc   top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.3167
set reg_period  25.0
set tck_period  50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional use, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional use, so resets pass their synchronizers
# and the memories run on their own enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/mtp_top.common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_out shows each chain's last register, which the tester reads only
# while shifting, so it has no functional budget.
set_false_path -to [get_ports scan_out*]
