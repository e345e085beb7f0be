# ============================================================================
# scan_swap.tcl   replace every flop by its scan twin
# ============================================================================

source flow/views.tcl
read_db $::env(INPUT_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------- scan enable
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

# ------------------------------------------------------------------- swap
# The twin has the same pins plus SCD and SCE, so the instance is made anew
# under its old name. SCD stays open until the chains are stitched by
# location after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
        continue
    }
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan swap: $swapped flops replaced"
if {$swapped == 0} {
    error "scan swap found no flop to replace"
}

write_db  $::env(OUT_DIR)/2_scan.odb
write_def $::env(OUT_DIR)/2_scan.def
