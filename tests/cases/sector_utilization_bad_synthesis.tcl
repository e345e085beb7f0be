# ============================================================================
# sector_utilization_bad_synthesis.tcl   sector floorplan with a grown netlist
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# A thousand registers more than the outline was sized for, about three
# points of the core. They are left unplaced, as the check counts area only.
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
for {set i 0} {$i < 1000} {incr i} {
    odb::dbInst_create $block $master extra_reg_$i
}

write_def $::env(BAD_DEF)
