# ============================================================================
# mtp_sector_speed.toml   sign-off of the release 4.0 sector
# ============================================================================

include = ["signoff/mtp_sector_speed.limits.toml", "signoff/mtp_sector_speed.common.toml"]
design  = "designs/mtp_sector_speed.json"

# Release 1.3's RTL, synthesized and laid out anew at 7.5606 ns. The final
# netlist is proved against its own synthesis.
[files]
synth = "build/speed/mtp_sector/synth.v"
def   = "build/speed/mtp_sector/final.def"
gds   = "build/speed/mtp_sector/final.gds"

# ----------------------------------------------------------------------------
# Release 1.3's floorplan kept
# ----------------------------------------------------------------------------

# Every layer is new. The outline, the pins and their order are release
# 1.3's, so that the top and the four instances keep their wiring.
[frozen]
start  = "build/eco2/mtp_sector/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a speed grade of release 1.3 on the same floorplan: cells, clock tree and wires are placed and routed anew at 7.5606 ns, and the pins are copied from release 1.3's final DEF"
