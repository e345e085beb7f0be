# ============================================================================
# top_scan.tcl   replace the top's core and register flops
# ============================================================================

source flow/views.tcl
source flow/top_clock_root.tcl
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
# The twin is made anew under the old name. SCD stays open until the
# chains are stitched after the first global placement.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $scan_clocks} {
        dict incr kept $root
        continue
    }
    set name [$inst getName]
    set nets {}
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
    dict incr swapped $root
}

dict for {root count} $swapped {
    puts "scan swap: $count $root flops replaced"
}
dict for {root count} $kept {
    puts "scan swap: $count '$root' flops kept plain"
}
foreach clock $scan_clocks {
    if {![dict exists $swapped $clock]} {
        error "scan swap found no $clock flop to replace"
    }
}

write_db  $::env(OUT_DIR)/2_scan.odb
write_def $::env(OUT_DIR)/2_scan.def
