# ============================================================================
# mtp_top_speed.common.toml   top sign-off settings of release 4.0
# ============================================================================

# ----------------------------------------------------------------------------
# Peak workload
# ----------------------------------------------------------------------------

# Power and drop are taken over the bench's sustained run alone, between the
# figures that it prints, and not over the reset and the idle crossings
# around it.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail is fed at its own supply pins: six TopMetal2 taps at 1/6, 1/2
# and 5/6 of the north and south core edges, which the grid draws as pins
# on both buses (the power grid's 3_pdn_taps.txt lists them).

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtp_top_speed.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtp_top_speed.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mtp_top_speed.bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets of the specification's ports.
[[timing.port]]
name     = ["cand*"]
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = ["trig_*"]
modes     = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["ro_*"]
modes     = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name     = ["ttc_bc0", "ttc_accept"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = ["tms", "tdi"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["tdo"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func", "bist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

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

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "reg_rst_n", "trst_n"]
reason = "test_mode takes each reset straight from its pin to its whole domain, and the resets stay released while the chains shift"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_bridge.u_core_reset_sync.stage1"]
reason = "core reset pin, synchronized in core_clk on assertion and release, and in reg_clk for the bridge's clear"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2", "u_bridge.u_reg_reset_sync.stage1"]
reason = "register reset pin, asserted at once and released through its reg_clk synchronizer, and synchronized in core_clk for the bridge's clear"

[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["trst_n"]
reason = "TAP reset pin straight to the TAP's registers: IEEE 1149.1 holds tms at 1 while trst_n rises, and in Test-Logic-Reset with tms at 1 every TAP register but the status synchronizers' first stages loads its reset value, so the release needs no synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.reg_request", "u_bridge.core_ack"]
reason = "four-phase request and acknowledge levels of the register bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request", "u_mbist.running", "u_mbist.done", "u_mbist.fail_flags"]
reason = "BIST request level into core_clk, and BIST status bits into tck, which change only at the start and the end of a run"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.access_we", "u_bridge.access_addr", "u_bridge.access_wdata"]
reason = "request fields held from before the request rises until its acknowledge falls, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.access_rdata"]
reason = "read data held while the core's acknowledge is high, loaded as the synchronized acknowledge is first seen"
