# ============================================================================
# mtp_top.toml   sign-off configuration of the top level
# ============================================================================

include = "signoff/mtp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/mtp_top/synth.v"
def   = "build/mtp_top/final.def"
gds   = "build/mtp_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtp_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mtp_top.bist.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mtp_sector"
lef         = "build/mtp_sector/views/mtp_sector.lef"
gds         = "build/mtp_sector/views/mtp_sector.gds"
lib.slow    = "build/mtp_sector/views/mtp_sector_slow.lib"
lib.typical = "build/mtp_sector/views/mtp_sector_typ.lib"
lib.fast    = "build/mtp_sector/views/mtp_sector_fast.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
