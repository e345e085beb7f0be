# ============================================================================
# speed_place.tcl   placement with regions, scan chains and repair
# ============================================================================

source flow/views.tcl
if {[info exists ::env(SCAN_SETTINGS)]} {
    source $::env(SCAN_SETTINGS)
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use
dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------ placement regions
source flow/place_regions.tcl
source $::env(REGION_SETTINGS)
place_regions $block $place_regions $::env(OUT_DIR)/4_place_regions.rpt
set anchored [anchor_pin_registers $block $pin_registers $halo_pin_edge]

# ----------------------------------------------------- first global placement
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------- scan chains
# Every scan flop on the scan clock is stitched by location. The flops are
# cut into as many bands by height as there are chains. Each chain runs
# west along the upper half of its band and back east along the lower
# half, so both of its ends lie near the east edge with the scan ports.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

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

set scan_masters [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $scan_clock_port} {
        error "scan flop [$inst getName] is clocked from '$root', not $scan_clock_port"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}

set chain_count [llength $scan_in_ports]
set flops [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 -increasing [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 -decreasing [lrange $band $half end]]
    set order {}
    foreach entry [concat $upper $lower] {
        lappend order [lindex $entry 0]
    }

    # A chain must not end on a synchronizer's first stage, so the last
    # flop that is none goes to the end. Where the settings list the
    # registers that a reset sets, the last of those goes to the end, so
    # that the scan output is known after reset.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set name [[lindex $order $last] getName]
        set first_stage 0
        foreach pattern $sync_first_stage {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        set known 1
        if {[info exists scan_end_known]} {
            set known 0
            foreach pattern $scan_end_known {
                if {[string match $pattern $name]} {
                    set known 1
                }
            }
        }
        if {!$first_stage && $known} {
            break
        }
    }
    if {$last < 0} {
        error "scan chain $chain holds no flop to end on"
    }
    set moved [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $moved]]

    set in_port [$block findBTerm [lindex $scan_in_ports $chain]]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [lindex $scan_in_ports $chain]]
        $in_port connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    set out_port [$block findBTerm [lindex $scan_out_ports $chain]]
    set old [$out_port getNet]
    $out_port disconnect
    remove_unloaded $old
    $out_port connect $previous
    puts "scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}

# ------------------------------------------------ second global placement
global_placement -incremental -density $place_density
foreach register $anchored {
    $register setPlacementStatus PLACED
}

# ---------------------------------------------------------------- repair
# scan_en is held by case analysis in the functional constraints, and its
# tree is built here all the same.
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

# ------------------------------------------------------------ macro checks
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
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
    check_power_grid -net $net
}

# -------------------------------------------------------- constraint checks
set unconstrained $::env(OUT_DIR)/4_place_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $unconstrained
if {[file size $unconstrained] > 0} {
    error "check_setup reports unconstrained or unclocked ends, see $unconstrained"
}

# ------------------------------------------------------------------ write
write_db      $::env(OUT_DIR)/4_place.odb
write_def     $::env(OUT_DIR)/4_place.def
write_verilog $::env(OUT_DIR)/4_place.v

# The equivalence check compares the functional logic only, so its copy of
# the netlist drops the scan outputs, as its reference does.
foreach port $scan_out_ports {
    odb::dbBTerm_destroy [$block findBTerm $port]
}
write_verilog $::env(OUT_DIR)/4_place_equiv.v
