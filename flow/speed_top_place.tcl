# ============================================================================
# speed_top_place.tcl   top placement with regions, scan chains and repair
# ============================================================================

source flow/top_views.tcl
source flow/top_clock_root.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports $held_ports]

set db    [ord::get_db]
set block [ord::get_db_block]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use
dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------- port buffers
# Every port that switches gets its own buffer. The scan ports of the top's
# chains are buffered once the chains are stitched.
buffer_ports -inputs -outputs
foreach port $held_ports {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port_buffer \
        -net_name ${port}_buffered
}

# ------------------------------------------------------ placement regions
source flow/place_regions.tcl
source $::env(REGION_SETTINGS)
place_regions $block $place_regions $::env(OUT_DIR)/4_place_regions.rpt

# ----------------------------------------------------- first global placement
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------- scan chains
# The top's own flops are stitched by location, each chain within one
# clock. The core_clk flops are cut into bands by height, and each chain
# runs west along the upper half of its band and back east along the lower
# half, so both of its ends lie near the scan ports on the east edge.

# Removes a net that drives nothing, with its driver, and so on back
# through the driver's inputs (the tie cell behind a scan_out buffer).
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
}

# A buffer from the given net to a new one, which it returns
proc port_buffer {block input name master} {
    set tag [string map {[ _ ] {}} $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${tag}_port]
    set output [odb::dbNet_create $block $tag]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

proc first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# A flop whose reset pin is driven by logic, not by a tie cell behind
# buffers or inverters, is cleared by its domain's reset.
proc async_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set scan_masters [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

set chains {}
foreach clock $scan_clocks {
    set ports {}
    foreach chain $scan_chains {
        if {[lindex $chain 2] eq $clock} {
            lappend ports [lrange $chain 0 1]
        }
    }
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set band_size [expr {int(ceil([llength $members] / double([llength $ports])))}]
    foreach pair $ports {
        set band [lrange $members 0 [expr {$band_size - 1}]]
        set members [lrange $members $band_size end]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -integer -index 1 -increasing [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 -decreasing [lrange $band $half end]]
        set order {}
        foreach entry [concat $upper $lower] {
            lappend order [lindex $entry 0]
        }
        lappend chains [concat $pair [list $clock $order]]
    }
}
dict for {root members} $flops {
    if {$root ni $scan_clocks} {
        error "[llength $members] scan flops are clocked from '$root', which has no chain"
    }
}

foreach chain $chains {
    lassign $chain in_name out_name clock order

    # A chain must not end on a synchronizer's first stage. A core chain
    # ends on the last of the registers that every core reset sets, so that
    # its scan output is known after reset. The reg_clk chain ends on a
    # flop with an asynchronous reset, as in release 1.3.
    set last -1
    if {$clock eq "core_clk"} {
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set inst [lindex $order $last]
            set name [string map {\\ {}} [$inst getName]]
            set known 0
            foreach pattern $scan_end_known {
                if {[string match $pattern $name]} {
                    set known 1
                }
            }
            if {$known && ![first_stage $inst $sync_first_stage]} {
                break
            }
        }
    } else {
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set inst [lindex $order $last]
            if {![first_stage $inst $sync_first_stage] && [async_reset $inst]} {
                break
            }
        }
    }
    if {$last < 0} {
        error "scan chain $in_name holds no register to end on"
    }
    set moved [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $moved]]

    # Each chain end gets its own port buffer, placed with the flops.
    set in_port [$block findBTerm $in_name]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $in_name]
        $in_port connect $port_net
    }
    set previous [port_buffer $block $port_net ${in_name}_buffered $port_buffer]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    set out_port [$block findBTerm $out_name]
    set old [$out_port getNet]
    $out_port disconnect
    remove_unloaded $old
    set out_net [port_buffer $block $previous ${out_name}_buffered $port_buffer]
    $out_port connect $out_net
    puts "scan chain $in_name to $out_name ($clock): [llength $order] flops, last [[lindex $order end] getName]"
}

# ------------------------------------------------ second global placement
global_placement -incremental -density $place_density

# ---------------------------------------------------------------- repair
# scan_en and test_mode are held by case analysis in the functional
# constraints, and their trees are built here all the same.
estimate_parasitics -placement
repair_design -case_ports

# -------------------------------------------------------- legal placement
detailed_placement
check_placement -verbose

# The regions guide placement alone. Left in the database, they would
# fence later repair buffers and the spare groups out of their boxes.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ---------------------------------------------------------- supply checks
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

# -------------------------------------------------------- constraint checks
# The checks read the constraints as written, with the held ports held.
set_case_analysis 0 [get_ports $held_ports]

# The first stages of the three reset synchronizers read as unconstrained
# here, though a set_max_delay bounds each; their bound is judged at
# sign-off, so they are listed and not counted.
set unclocked $::env(OUT_DIR)/4_place_unclocked.rpt
check_setup -verbose -no_clock -generated_clocks -loops > $unclocked
if {[file size $unclocked] > 0} {
    error "check_setup reports unclocked registers, generated clocks or loops, see $unclocked"
}
set unconstrained $::env(OUT_DIR)/4_place_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained
set file [open $unconstrained]
set ends [regexp -all -line {^\s+\S+/\S+$} [read $file]]
close $file
set bounded [llength [get_pins {*_reset_sync.stage1*/D}]]
if {$ends > $bounded} {
    error "check_setup reports $ends unconstrained ends, more than the $bounded reset synchronizer inputs, see $unconstrained"
}

estimate_parasitics -placement
foreach scene {slow fast} {
    puts [format "placed %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scene slow -fields {slew cap fanout} > $::env(OUT_DIR)/4_place_timing.rpt
report_checks -path_delay min -scene fast >> $::env(OUT_DIR)/4_place_timing.rpt

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/4_place.odb
write_def $::env(OUT_DIR)/4_place.def
