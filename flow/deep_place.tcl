# ============================================================================
# deep_place.tcl   release 1.3's placement, read register at the buffers
# ============================================================================

source $::env(BASE_STAGE)
# Release 3.0's settings, or those of the level that TOP_SETTINGS names
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
} else {
    source flow/settings/deep/mtp_top.tcl
}
source flow/rev2_stage_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(OUT_DIR)

# ------------------------------------------------------------ read register
# The read from a buffer into the read register is the top's longest path,
# and the placer spreads the register up to 260 um from the pins. Each
# output pin's register, with the repair buffers between them, is moved to
# the pin, just east of the buffer's keep-out, and legalized there.
proc read_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            return {}
        }
        set inst [[lindex $loads 0] getInst]
        lappend chain $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            return $chain
        }
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[lindex [lmap candidate [$inst getITerms] {
            expr {[$candidate isOutputSignal] ? $candidate : [continue]}
        }] 0] getNet]
    }
    return {}
}

set moves {}
set read_chains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set edge [expr {[[$inst getBBox] xMax] + round($halo_pin_edge * $dbu)}]
    foreach iterm [$inst getITerms] {
        if {![string match $read_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set chain [read_chain $iterm]
        if {[llength $chain] == 0} {
            error "placement: [$inst getName]/[[$iterm getMTerm] getName] drives no single register"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [[[lindex $chain end] findITerm D] getAvgXY] found d_x d_y
        lappend moves [list $iterm [lindex $chain end] [expr {abs($d_x - $pin_x) + abs($d_y - $pin_y)}]]
        set register [lindex $chain end]
        $register setLocation $edge [expr {$pin_y - [[$register getMaster] getHeight] / 2}]
        $register setPlacementStatus PLACED
        lappend read_chains [list $iterm $chain]
    }
}
if {[llength $moves] == 0} {
    error "placement: no read register found behind the $sram_master buffers"
}

# The repair buffers the pin's long net to the register's first place,
# and the buffer then stays on the read path. With the register at the pin
# each buffer is taken out and the pin's net is kept from later repair.
set removed 0
foreach entry $read_chains {
    lassign $entry iterm chain
    set net [$iterm getNet]
    set data [[lindex $chain end] findITerm D]
    $data disconnect
    $data connect $net
    foreach buffer [lrange $chain 0 end-1] {
        set outputs {}
        foreach pin [$buffer getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend outputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $buffer
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        incr removed
    }
    set_dont_touch [get_nets [$net getName]]
}
puts "placement: $removed repair buffers taken off the read paths"
detailed_placement
check_placement -verbose

set report [open $out/4_place_read.rpt w]
set total 0.0
set worst 0.0
foreach move $moves {
    lassign $move iterm register before
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$register findITerm D] getAvgXY] found d_x d_y
    set after [expr {(abs($d_x - $pin_x) + abs($d_y - $pin_y)) / double($dbu)}]
    set total [expr {$total + $after}]
    set worst [expr {max($worst, $after)}]
    puts $report [format "%-34s %-40s %7.1f um before, %6.1f um after" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$register getName] [expr {$before / double($dbu)}] $after]
}
close $report
puts [format "placement: %d read registers at their pins, %.1f um on average and %.1f um at most" \
    [llength $moves] [expr {$total / [llength $moves]}] $worst]

# ------------------------------------------------------------------ write
estimate_parasitics -placement
foreach scene {slow fast} {
    puts [format "placed %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
stage_report 4_place
write_db  $out/4_place.odb
write_def $out/4_place.def
