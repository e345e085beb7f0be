# ============================================================================
# mtp_top.regions.tcl   release 4.0 top placement regions
# ============================================================================

# The readout buffers fill the column from 636.30 to 2268.76 um behind
# their keep-outs, beside sectors 1 and 2. The merge's first stage for
# sectors 0 and 1 stands just north of the upper buffer, below sector 0's
# result pins and 0.4 to 0.6 mm from sector 1's; the stage for sectors 2
# and 3 stands just south of the lower buffer in the same way. The
# register file's sector-side registers stand east of the buffers at the
# middle of the four sectors' control pins, so that no control path
# crosses more than half the stack.
set pin_registers {}

# name   box {x0 y0 x1 y1}   members
set place_regions {
    merge_pair0 {2652.00 2275.56 3000.00 2411.64} {{u_merge.stage1_lists 0 123}}
    merge_pair1 {2652.00  498.96 3000.00  631.26} {{u_merge.stage1_lists 124 247}}
    control     {2846.40 1300.14 3036.00 1600.02} {u_reg_file.access_rdata* u_reg_file.state* u_reg_file.ctl_req*
                                                   u_reg_file.access_done*}
}
