# ============================================================================
# mtp_top_eco1.toml   sign-off of the top with the lane-enable ECO sector
# ============================================================================

include = ["signoff/mtp_top.limits.toml", "signoff/mtp_top.common.toml"]
design  = "designs/mtp_top_eco1.json"

[files]
synth = "build/eco1/mtp_top/synth.v"
def   = "build/eco1/mtp_top/final.def"
gds   = "build/eco1/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Sector views
# ----------------------------------------------------------------------------

[[macro]]
name        = "mtp_sector"
lef         = "build/eco1/mtp_sector/mtp_sector.lef"
gds         = "build/eco1/mtp_sector/final.gds"
lib.slow    = "build/eco1/mtp_sector/mtp_sector_slow.lib"
lib.typical = "build/eco1/mtp_sector/mtp_sector_typ.lib"
lib.fast    = "build/eco1/mtp_sector/mtp_sector_fast.lib"
report      = "build/eco1/signoff/mtp_sector/report.json"

# ----------------------------------------------------------------------------
# Release 1.0 kept
# ----------------------------------------------------------------------------

# The start is release 1.0's routed top ahead of its final stage, which
# runs again with the ECO sector's views and draws the same fill.
[frozen]
start  = "build/mtp_top/8_eco.def"
keep   = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the top's own layout is release 1.0's; only the sector's views change"

# ----------------------------------------------------------------------------
# Size of the patch
# ----------------------------------------------------------------------------

# The change lies inside the sector, so the top adds, removes, moves and
# reroutes nothing.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["trst_n"]
to     = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
reason = "TAP reset pin, asserted at once and released through its tck synchronizer"
