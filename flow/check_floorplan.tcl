# ============================================================================
# check_floorplan.tcl   placed sector against its floorplan and scan targets
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach stage {floorplan scan pdn place} {
    source flow/settings/$::env(DESIGN).$stage.tcl
}
read_def $::env(DEF_FILE)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {rule text} {
    global failures
    puts "FAIL $rule: $text"
    incr failures
}

proc pass {rule text} {
    puts "pass $rule: $text"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------ banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master &&
        [regexp $bank_index_pattern [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    fail banks "found banks [lsort [dict keys $banks]], expected 0 to 3"
}
dict for {index inst} $banks {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name "bank $index"
    if {$index < 2} {
        if {$orient ne "R0" || [$box yMax] != [$core yMax]} {
            fail orientation "$name is $orient at top [um [$box yMax]], expected R0 on the north core edge [um [$core yMax]]"
        } else {
            pass orientation "$name R0 on the north core edge"
        }
    } else {
        if {$orient ne "MX" || [$box yMin] != [$core yMin]} {
            fail orientation "$name is $orient at bottom [um [$box yMin]], expected MX on the south core edge [um [$core yMin]]"
        } else {
            pass orientation "$name MX on the south core edge"
        }
    }
}

# -------------------------------------------------------------- keep-outs
# Each bank needs a placement blockage over its halo, and each pair of banks
# in a row one over the gap between them.
proc covered {block x0 y0 x1 y1} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            return 1
        }
    }
    return 0
}
set side [expr {round($halo_side * $dbu)}]
set edge [expr {round($halo_pin_edge * $dbu)}]
dict for {index inst} $banks {
    set box [$inst getBBox]
    if {$index < 2} {
        set ok [covered $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $edge}] \
            [expr {[$box xMax] + $side}] [$box yMax]]
    } else {
        set ok [covered $block [expr {[$box xMin] - $side}] [$box yMin] \
            [expr {[$box xMax] + $side}] [expr {[$box yMax] + $edge}]]
    }
    if {$ok} {
        pass keepout "bank $index halo is blocked"
    } else {
        fail keepout "bank $index has no blockage over its halo"
    }
}
foreach {west east} {0 1 2 3} {
    if {![dict exists $banks $west] || ![dict exists $banks $east]} {
        continue
    }
    set west_box [[dict get $banks $west] getBBox]
    set east_box [[dict get $banks $east] getBBox]
    if {[covered $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]} {
        pass keepout "gap between banks $west and $east is blocked"
    } else {
        fail keepout "gap between banks $west and $east is open to cells"
    }
}

# ------------------------------------------------------------------- pins
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set west 1
        }
    }
    if {$west && [$box xMin] != [$die xMin]} {
        lappend misplaced "$name (not on the west edge)"
    } elseif {!$west && [$box xMax] != [$die xMax]} {
        lappend misplaced "$name (not on the east edge)"
    }
}
if {[llength $misplaced] > 0} {
    fail pins "[llength $misplaced] pins on the wrong side, such as [lrange $misplaced 0 4]"
} else {
    pass pins "candidate pins on the west edge, all others on the east edge"
}
set clock_box [[$block findBTerm $clock_port] getBBox]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
if {abs(([$clock_box yMin] + [$clock_box yMax]) / 2.0 - $middle) > 10 * $dbu} {
    fail pins "$clock_port is not at the middle of the east edge"
} else {
    pass pins "$clock_port at the middle of the east edge"
}

# ---------------------------------------------------------- routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set limit_level [[$tech findLayer TopMetal1] getRoutingLevel]
if {$top_level > $limit_level} {
    fail layers "the settings route up to $max_routing_layer, above TopMetal1"
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                incr high_shapes
            }
        }
    }
}
if {$high_shapes > 0} {
    fail layers "$high_shapes wire or pin shapes lie above TopMetal1"
} elseif {$top_level <= $limit_level} {
    pass layers "routing up to $max_routing_layer, no shape above TopMetal1"
}

# -------------------------------------------------------------- scan chains
# A chain is followed from its scan_in port through the SCD pin of each
# flop and its Q net, through any buffers and repair's inverter pairs, to
# its scan_out port.
set scan_masters [dict values $scan_map]

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Returns the next flop or scan_out port that a chain net reaches.
proc chain_next {net} {
    global scan_masters scan_out_ports
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $scan_out_ports} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && $master in $scan_masters} {
            lappend found [list flop $inst]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                  || [string match sg13g2_inv_* $master]} {
            set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                foreach item [chain_next [$output getNet]] {
                    lappend found $item
                }
            }
        }
    }
    return $found
}

set total_scan 0
set other_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr total_scan
    } elseif {[dict exists $scan_map $master]} {
        incr other_flops
    }
}
if {$other_flops > 0} {
    fail scan "$other_flops flops were not replaced by scan flops"
}

set chained 0
for {set chain 0} {$chain < [llength $scan_in_ports]} {incr chain} {
    set in_port [$block findBTerm [lindex $scan_in_ports $chain]]
    set out_name [lindex $scan_out_ports $chain]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fail scan "chain $chain has no scan_in net"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    while {$length <= $total_scan} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            fail scan "chain $chain splits or stops after $length flops ([llength $next] continuations)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        incr length
        set last [$item getName]
        dict set clocks [clock_root [[$item findITerm CLK] getNet]] 1
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail scan "chain $chain stops at $last, whose Q is open"
            break
        }
    }
    if {$ended eq ""} {
        continue
    }
    incr chained $length
    if {$ended ne $out_name} {
        fail scan "chain $chain ends at $ended, expected $out_name"
    }
    if {[dict keys $clocks] ne [list $scan_clock_port]} {
        fail scan "chain $chain holds flops of clocks [dict keys $clocks]"
    }
    set first_stage 0
    foreach pattern $sync_first_stage {
        if {[string match $pattern $last]} {
            set first_stage 1
        }
    }
    if {$first_stage} {
        fail scan "chain $chain ends on the synchronizer first stage $last"
    }
    if {$ended eq $out_name && [dict keys $clocks] eq [list $scan_clock_port] && !$first_stage} {
        pass scan "chain $chain: $length flops on $scan_clock_port, last $last"
    }
}
if {$chained != $total_scan} {
    fail scan "chains hold $chained of $total_scan scan flops"
} else {
    pass scan "all $total_scan scan flops are on a chain"
}

# ---------------------------------------------------------- scan enable tree
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set fanout 0
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        incr fanout
    }
}
if {$fanout > $max_fanout} {
    fail scan "$scan_enable_port drives $fanout pins straight, with no buffer tree"
} else {
    pass scan "$scan_enable_port drives a buffer tree ($fanout loads at the port)"
}

# ------------------------------------------------------------------ verdict
if {$failures > 0} {
    puts "floorplan check: FAIL ($failures)"
    exit 1
}
puts "floorplan check: PASS"
