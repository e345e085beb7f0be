# ============================================================================
# mtp_sector_speed.common.toml   sector sign-off settings of release 4.0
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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtp_sector_speed.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtp_sector_speed.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mtp_sector_speed.bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's at 7.5606 ns
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["cand*"]
input_ns = [0.0, 3.6]

[[timing.port]]
name     = ["bx_first", "ctl_req", "ctl_we", "ctl_addr", "ctl_wdata",
            "bist_en", "bist_op", "bist_addr", "bist_bg", "core_rst_n"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = ["res_*"]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["ctl_ack", "ctl_rdata", "bist_fail", "stat_*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_word0[29]", "res_word0[30]", "res_word1[29]", "res_word1[30]"]
reason = "the result's sector field is 0 in every instance, and the top fills in the sector number"

[[allow]]
what   = "unread_input"
names  = ["cand0_data[36]", "cand0_data[37]", "cand0_data[38]", "cand0_data[39]", "cand0_data[40]", "cand0_data[41]", "cand0_data[42]", "cand0_data[43]",
          "cand1_data[36]", "cand1_data[37]", "cand1_data[38]", "cand1_data[39]", "cand1_data[40]", "cand1_data[41]", "cand1_data[42]", "cand1_data[43]"]
reason = "the middle segment's bending angle takes no part in the address, which uses the outer less the inner angle"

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
