# ============================================================================
# mtp_top_eco2.toml   sign-off of the top with the metal-only veto sector
# ============================================================================

include = ["signoff/mtp_top.limits.toml", "signoff/mtp_top.common.toml"]
design  = "designs/mtp_top_eco2.json"

# The top's RTL is unchanged; its synthesis reads the doubly patched
# sources.
[files]
synth = "build/eco2/mtp_top/synth.v"
def   = "build/eco2/mtp_top/final.def"
gds   = "build/eco2/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Sector views
# ----------------------------------------------------------------------------

[[macro]]
name        = "mtp_sector"
lef         = "build/eco2/mtp_sector/mtp_sector.lef"
gds         = "build/eco2/mtp_sector/final.gds"
lib.slow    = "build/eco2/mtp_sector/mtp_sector_slow.lib"
lib.typical = "build/eco2/mtp_sector/mtp_sector_typ.lib"
lib.fast    = "build/eco2/mtp_sector/mtp_sector_fast.lib"
report      = "build/eco2/signoff/mtp_sector/report.json"

# ----------------------------------------------------------------------------
# Release 1.2 kept
# ----------------------------------------------------------------------------

# The top's final stage runs again on release 1.2's routed top, with the
# new sector views: fill is drawn again on the same free sites, and every
# cell, wire and clock buffer stays. The resulting DEF equals release
# 1.2's byte for byte, and sign-off refuses a start equal to the final
# layout, so this table is open in signoff/pending with that reason.
[frozen]
start = "build/spares/mtp_top/final.def"
keep  = ["pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The top's logic and wiring do not change: every figure is 0.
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
figure = "cells_resized"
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
