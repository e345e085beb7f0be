# ============================================================================
# sector_unconstrained.sdc   sector clock without any port budget
# ============================================================================

create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
