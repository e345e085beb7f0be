# ============================================================================
# mtp_top_spares.toml   sign-off of the top with spare cells
# ============================================================================

include = ["signoff/mtp_top.limits.toml", "signoff/mtp_top.common.toml"]
design  = "designs/mtp_top_eco1.json"

[files]
synth = "build/eco1/mtp_top/synth.v"
def   = "build/spares/mtp_top/final.def"
gds   = "build/spares/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Sector views
# ----------------------------------------------------------------------------

[[macro]]
name        = "mtp_sector"
lef         = "build/spares/mtp_sector/mtp_sector.lef"
gds         = "build/spares/mtp_sector/final.gds"
lib.slow    = "build/spares/mtp_sector/mtp_sector_slow.lib"
lib.typical = "build/spares/mtp_sector/mtp_sector_typ.lib"
lib.fast    = "build/spares/mtp_sector/mtp_sector_fast.lib"
report      = "build/spares/signoff/mtp_sector/report.json"

# ----------------------------------------------------------------------------
# Release 1.1 kept
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco1/mtp_top/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop0"]
reason = "the top's spare groups are placed at free sites around release 1.1's cells, whose places, clock tree and pins stay as they are; the clock tree comparison counts each group's spare flop as an added sink, although its clock pin is tied low and joins no tree"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The grid gives 27 groups: 7 along the port-buffer strip, a 2 x 3 grid
# south and north of the readout buffers, 7 east of them and one between
# them. With 20 cells a group, 540 cells are added and nothing else. The
# figure counts neither fill nor antenna diodes, so it counts 19 cells a
# group, 513 (the sector's first run showed the rule). The 135 tie nets
# are the only new nets, and one moved neighbour is allowed for each, as
# in the sector: 270 nets rerouted.
[[goal]]
figure = "cells_added"
min    = 513
max    = 513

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
max    = 270

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["trst_n"]
to     = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
reason = "TAP reset pin, asserted at once and released through its tck synchronizer"
