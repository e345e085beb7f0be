# ============================================================================
# sector_place_bad.tcl   sector grid database broken for the placement checks
# ============================================================================

source flow/views.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master &&
        [regexp $bank_index_pattern [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}

switch $::env(CASE) {
    macro_overlap {
        # Bank 1 moved 100 um west, into bank 0
        set inst [dict get $banks 1]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 100000}] $y
        $inst setPlacementStatus FIRM
    }
    macro_off_grid {
        # Bank 3 moved by one database unit, off the 5 nm grid
        set inst [dict get $banks 3]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
        $inst setPlacementStatus FIRM
    }
    supply_open {
        # The supply rules lost and one cell's VDD pin left open
        clear_global_connect
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "POWER"} {
                        $iterm disconnect
                    }
                }
                break
            }
        }
    }
    default {
        error "unknown case $::env(CASE)"
    }
}

write_db $::env(OUT_DIR)/3_pdn_bad.odb
