# ============================================================================
# sector_utilization_bad_routed.tcl   routed sector with a narrowed core
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# The top eight rows are removed. The core is taken from the rows when the
# DEF is read again, and it loses 30.24 um of height while every cell and
# bank keeps its place.
set tops {}
foreach row [$block getRows] {
    lappend tops [lindex [$row getOrigin] 1]
}
set cut [lindex [lsort -integer -unique -decreasing $tops] 7]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] >= $cut} {
        odb::dbRow_destroy $row
    }
}

write_def $::env(BAD_DEF)
