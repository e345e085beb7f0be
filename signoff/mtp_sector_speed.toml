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

# ----------------------------------------------------------------------------
# Full lane queue
# ----------------------------------------------------------------------------

# The design file holds release 1.3's twelve runs, which is as many as
# sign-off takes there. The run that fills lane 1's queue from the ports
# comes as a bench of its own, so that coverage and mutants count it.
[[extra_bench]]
top      = "mtp_tb"
files    = [
    "build/speed/src/rtl/mtp_sync.sv",
    "build/speed/src/rtl/mtp_reset_sync.sv",
    "build/speed/src/rtl/mtp_crossing_counter.sv",
    "build/speed/src/rtl/mtp_merge.sv",
    "build/speed/src/rtl/mtp_readout.sv",
    "build/speed/src/rtl/mtp_reg_bridge.sv",
    "build/speed/src/rtl/mtp_reg_file.sv",
    "build/speed/src/rtl/mtp_mbist.sv",
    "build/speed/src/rtl/mtp_tap.sv",
    "build/speed/src/rtl/mtp_top.sv",
    "build/speed/src/tb/mtp_model_pkg.sv",
    "build/speed/src/tb/mtp_tb.sv"
]
plusargs = ["+test=full_queue"]
