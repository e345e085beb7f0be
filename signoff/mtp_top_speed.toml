# ============================================================================
# mtp_top_speed.toml   sign-off of the release 4.0 top
# ============================================================================

include = ["signoff/mtp_top_speed.limits.toml", "signoff/mtp_top_speed.common.toml"]
design  = "designs/mtp_top_speed.json"

# Release 1.3's RTL, synthesized and laid out anew at 7.5606 ns on
# release 1.3's floorplan
[files]
synth = "build/speed/mtp_top/synth.v"
def   = "build/speed/mtp_top/final.def"
gds   = "build/speed/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Release 4.0's sector
# ----------------------------------------------------------------------------

[[macro]]
name        = "mtp_sector"
lef         = "build/speed/mtp_sector/mtp_sector.lef"
gds         = "build/speed/mtp_sector/final.gds"
lib.slow    = "build/speed/mtp_sector/mtp_sector_slow.lib"
lib.typical = "build/speed/mtp_sector/mtp_sector_typ.lib"
lib.fast    = "build/speed/mtp_sector/mtp_sector_fast.lib"
report      = "build/speed/signoff/mtp_sector/report.json"

# ----------------------------------------------------------------------------
# Release 1.3's floorplan kept
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco2/mtp_top/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a speed grade of release 1.3 on the same floorplan: cells, clock trees and wires of the top are placed and routed anew at 7.5606 ns, and the pins are copied from release 1.3's final DEF, so the grade drops into a chip that used release 1.3"

# ----------------------------------------------------------------------------
# Full lane queue
# ----------------------------------------------------------------------------

# The design file holds release 1.3's twelve runs, which is as many as
# sign-off takes there. The run that fills lane 1's queue from the ports
# comes as a bench of its own, so that coverage and mutants count it.
[[extra_bench]]
top      = "mtp_tb"
files    = [
    "build/speed/src/tb/mtp_model_pkg.sv",
    "build/speed/src/tb/mtp_tb.sv"
]
plusargs = ["+test=full_queue"]
