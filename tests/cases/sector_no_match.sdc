# ============================================================================
# sector_no_match.sdc   functional constraints plus one that matches nothing
# ============================================================================

source constraints/mtp_sector.func.sdc

set_false_path -from [get_ports cand9_valid]
