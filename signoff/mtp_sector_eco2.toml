# ============================================================================
# mtp_sector_eco2.toml   sign-off of the sector after the metal-only veto
# ============================================================================

include = ["signoff/mtp_sector.limits.toml", "signoff/mtp_sector.common.toml"]
design  = "designs/mtp_sector_eco2.json"

# The final netlist is proved against the doubly patched synthesis.
[files]
synth = "build/eco2/mtp_sector/synth.v"
def   = "build/eco2/mtp_sector/final.def"
gds   = "build/eco2/mtp_sector/final.gds"

# ----------------------------------------------------------------------------
# Release 1.2's base layers kept
# ----------------------------------------------------------------------------

# Metal and vias from Metal1 up may change; every cell, fill included,
# keeps its master, place and orientation.
[frozen]
start = "build/spares/mtp_sector/final.def"
keep  = ["pins", "pin_order", "outline", "base_layers"]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The change is wired in metal on 35 spare cells, so no cell is added,
# removed, moved or resized. The mapping names 35 new nets and moves pins
# of 58 release nets: 23 spare tie nets, the 24 quality bits of both
# link registers, the 3 nets whose register input is re-pinned (both
# stage A valid inputs and read data bit 2), and 8 nets that gain a load
# (a clock branch, a scan enable, a chain link, the reset, write data
# bit 2, the hold enable and two read selects). That is 93 nets. Release
# 1.2's routes moved about one neighbour for every three nets that they
# added, so 31 neighbours are allowed: 124 nets rerouted.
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
max    = 124
