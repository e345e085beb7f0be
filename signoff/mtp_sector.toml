# ============================================================================
# mtp_sector.toml   sign-off configuration of the sector partition
# ============================================================================

include = "signoff/mtp_sector.limits.toml"
design  = "designs/mtp_sector.json"

[files]
synth = "build/mtp_sector/synth.v"
def   = "build/mtp_sector/final.def"
gds   = "build/mtp_sector/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtp_sector.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtp_sector.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mtp_sector.bist.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
