# ============================================================================
# mtp_sector_rev2.toml   sign-off of the release 2.0 sector
# ============================================================================

include = ["signoff/mtp_sector_rev2.limits.toml", "signoff/mtp_sector.common.toml"]
design  = "designs/mtp_sector_rev2.json"

# Release 2.0 keeps release 1.3's function: its clock gates stop only
# registers that hold their value. The final netlist is proved against
# the synthesis of release 1.3's RTL.
[files]
synth = "build/eco2/mtp_sector/synth.v"
def   = "build/rev2/mtp_sector/final.def"
gds   = "build/rev2/mtp_sector/final.gds"

# ----------------------------------------------------------------------------
# Release 1.3's floorplan kept
# ----------------------------------------------------------------------------

# Every layer is new. The outline, the pins and their order are release
# 1.3's, so that the top and the four instances keep their wiring.
[frozen]
start  = "build/eco2/mtp_sector/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a full-layer revision of release 1.3 on the same floorplan: cells, clock tree and wires are placed and routed anew, and the pins are copied from release 1.3's final DEF"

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
    "build/rev2/rtl_src/rtl/mtp_sync.sv",
    "build/rev2/rtl_src/rtl/mtp_reset_sync.sv",
    "build/rev2/rtl_src/rtl/mtp_crossing_counter.sv",
    "build/rev2/rtl_src/rtl/mtp_merge.sv",
    "build/rev2/rtl_src/rtl/mtp_readout.sv",
    "build/rev2/rtl_src/rtl/mtp_reg_bridge.sv",
    "build/rev2/rtl_src/rtl/mtp_reg_file.sv",
    "build/rev2/rtl_src/rtl/mtp_mbist.sv",
    "build/rev2/rtl_src/rtl/mtp_tap.sv",
    "build/rev2/rtl_src/rtl/mtp_top.sv",
    "build/speed/src/tb/mtp_model_pkg.sv",
    "build/speed/src/tb/mtp_tb.sv"
]
plusargs = ["+test=full_queue"]
