# ============================================================================
# mtp_top.toml   sign-off configuration of the top level
# ============================================================================

include = ["signoff/mtp_top.limits.toml", "signoff/mtp_top.common.toml"]
design  = "design.json"

# The sector's views and the top's layout. -D sector=build/mtp_top/estimate
# points the layout and timing groups at the placed sector's estimate while
# it is routed, and -D top=FOLDER at a trial layout of the top.
[vars]
sector = "build/mtp_sector"
top    = "build/mtp_top"

[files]
synth = "build/mtp_top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ----------------------------------------------------------------------------
# Sector views
# ----------------------------------------------------------------------------

[[macro]]
name        = "mtp_sector"
lef         = "$sector/mtp_sector.lef"
gds         = "$sector/final.gds"
lib.slow    = "$sector/mtp_sector_slow.lib"
lib.typical = "$sector/mtp_sector_typ.lib"
lib.fast    = "$sector/mtp_sector_fast.lib"

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["trst_n"]
to     = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
reason = "TAP reset pin, asserted at once and released through its tck synchronizer"
