# ============================================================================
# sector_floorplan_bad.tcl   placed sector broken for the floorplan check
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach stage {floorplan scan} {
    source flow/settings/$::env(DESIGN).$stage.tcl
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Bank 0 turned to face north
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master &&
        [regexp $bank_index_pattern [$inst getName] -> index] && $index == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

# Gap blockages between the banks removed
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] getDX] < 60000} {
        odb::dbBlockage_destroy $blockage
    }
}

# A candidate pin moved to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm {cand0_data[0]}] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + 400}]
}

# Chain 2 ending on a synchronizer's first stage: its last flop is given
# the name of one, as the sector itself holds no synchronizer.
set last_net [[$block findBTerm [lindex $scan_out_ports 2]] getNet]
foreach iterm [$last_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "Q"} {
        [$iterm getInst] rename u_core_sync.stage1
    }
}

write_def $::env(BAD_DEF)
