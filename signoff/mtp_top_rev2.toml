# ============================================================================
# mtp_top_rev2.toml   sign-off of the release 2.0 top
# ============================================================================

include = ["signoff/mtp_top_rev2.limits.toml", "signoff/mtp_top.common.toml"]
design  = "designs/mtp_top_rev2.json"

# The top's netlist is proved against its synthesis from release 1.3's
# sources, as release 1.3's own top was.
[files]
synth = "build/eco2/mtp_top/synth.v"
def   = "build/rev2/mtp_top/final.def"
gds   = "build/rev2/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Sector views
# ----------------------------------------------------------------------------

[[macro]]
name        = "mtp_sector"
lef         = "build/rev2/mtp_sector/mtp_sector.lef"
gds         = "build/rev2/mtp_sector/final.gds"
lib.slow    = "build/rev2/mtp_sector/mtp_sector_slow.lib"
lib.typical = "build/rev2/mtp_sector/mtp_sector_typ.lib"
lib.fast    = "build/rev2/mtp_sector/mtp_sector_fast.lib"
report      = "build/rev2/signoff/mtp_sector/report.json"

# ----------------------------------------------------------------------------
# Release 1.3's floorplan kept
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco2/mtp_top/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a full-layer revision of release 1.3 on the same floorplan: the top's cells, clock trees and wires are placed and routed anew around release 2.0's sectors, and the pins are copied from release 1.3's final DEF"

# ----------------------------------------------------------------------------
# Full lane queue
# ----------------------------------------------------------------------------

# The design file's bench is release 1.3's, whose twelve runs are as many
# as sign-off takes there. Release 1.3's bench with full_queue, as release
# 4.0's bench copy holds it, runs as a bench of its own, so that coverage
# and mutants count a lane-1 queue filled from the ports.
[[extra_bench]]
top      = "mtp_tb"
files    = [
    "build/speed/src/tb/mtp_model_pkg.sv",
    "build/speed/src/tb/mtp_tb.sv"
]
plusargs = ["+test=full_queue"]

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["trst_n"]
to     = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
reason = "TAP reset pin, asserted at once and released through its tck synchronizer"
