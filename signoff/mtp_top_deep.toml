# ============================================================================
# mtp_top_deep.toml   sign-off of the release 3.0 top
# ============================================================================

include = ["signoff/mtp_top_deep.limits.toml", "signoff/mtp_top.common.toml"]
design  = "designs/mtp_top_deep.json"

# The top is synthesized from release 1.3's sources with the readout
# patch, and laid out anew on the wider outline.
[files]
synth = "build/deep/mtp_top/synth.v"
def   = "build/deep/mtp_top/final.def"
gds   = "build/deep/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Memories and sector views
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Release 1.3's sector, as make builds it, with its own sign-off run
[[macro]]
name        = "mtp_sector"
lef         = "build/eco2/mtp_sector/mtp_sector.lef"
gds         = "build/eco2/mtp_sector/final.gds"
lib.slow    = "build/eco2/mtp_sector/mtp_sector_slow.lib"
lib.typical = "build/eco2/mtp_sector/mtp_sector_typ.lib"
lib.fast    = "build/eco2/mtp_sector/mtp_sector_fast.lib"
report      = "build/eco2/signoff/mtp_sector/report.json"

# ----------------------------------------------------------------------------
# Release 1.3's pins kept
# ----------------------------------------------------------------------------

# The outline is wider, so only the pins' order on each edge is kept.
[frozen]
start  = "build/eco2/mtp_top/final.def"
keep   = ["pin_order"]
reason = "a derivative of release 1.3 on a wider outline: the east column grows by 145.44 um for the 1024x64 readout buffers and every cell, clock tree and wire of the top is placed and routed anew; the board routes to the pins, so each edge keeps release 1.3's pins in their order"

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["trst_n"]
reason = "TAP reset pin straight to the TAP's registers: IEEE 1149.1 holds tms at 1 while trst_n rises, and in Test-Logic-Reset with tms at 1 every TAP register but the status synchronizers' first stages loads its reset value, so the release needs no synchronizer"
