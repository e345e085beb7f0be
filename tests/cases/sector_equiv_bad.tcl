# ============================================================================
# sector_equiv_bad.tcl   placed sector with one gate changed
# ============================================================================

source flow/views.tcl
read_db $::env(INPUT_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# The first two-input NAND becomes a NOR.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        $inst swapMaster [$db findMaster sg13g2_nor2_1]
        puts "changed [$inst getName] to sg13g2_nor2_1"
        break
    }
}

foreach port $scan_out_ports {
    odb::dbBTerm_destroy [$block findBTerm $port]
}
write_verilog $::env(OUT_DIR)/4_place_equiv_bad.v
