# ============================================================================
# deep_cts.tcl   top clock trees with an early branch to the buffers
# ============================================================================

source flow/top_views.tcl
# Release 3.0's settings, or those of the level that TOP_SETTINGS names
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
} else {
    source flow/settings/deep/mtp_top.tcl
}
source flow/rev2_stage_report.tcl
read_db $::env(INPUT_DB)
flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(OUT_DIR)

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use

# ------------------------------------------------------ buffer clock pins
# The buffers' clock pins come off the clock net before the tree is built,
# so that the tree balances the registers and the sectors alone.
set clock_bterm [$block findBTerm $clock_port]
set root_net    [$clock_bterm getNet]
set buffer_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach name $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne $root_net} {
            error "[$inst getName]/$name is not on the clock net [$root_net getName]"
        }
        $iterm disconnect
        dict lappend buffer_pins [$inst getName] $iterm
    }
}
if {[dict size $buffer_pins] != 2} {
    error "expected the clock pins of two readout buffers, found [dict size $buffer_pins]"
}

# ------------------------------------------------------------------- trees
# As in release 1.3, the trunk balances the sectors' clock pins to the
# insertion delay of their timing view.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -max_skew $cts_max_skew
detailed_placement

# ---------------------------------------------------------- buffer branch
# A root buffer beside the clock port drives one buffer a readout buffer,
# which stands east of its clock pins, past the keep-out, and drives both.
# The branch is far shorter than the register tree, and delay cells take
# its lead down to the aim.
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set port_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set root [clock_buffer $sram_clock_buffer buffer_clock_root $root_net \
    [expr {[$port_box xMin] / double($dbu) - 20.0}] [expr {[$port_box yMin] / double($dbu)}]]
set root_clock_net [[$root findITerm X] getNet]

set branch_buffers {}
set index 0
dict for {name iterms} $buffer_pins {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
    }
    set box [[$block findInst $name] getBBox]
    set x [expr {max($x, [$box xMax] / double($dbu)) + $halo_pin_edge + 2.0}]
    set buffer [clock_buffer $sram_clock_buffer buffer_clock_leaf$index $root_clock_net $x $y]
    foreach iterm $iterms {
        $iterm connect [[$buffer findITerm X] getNet]
    }
    dict set branch_buffers $name $buffer
    incr index
}
detailed_placement

# --------------------------------------------------------- branch timing
# The constraints are read again on the built tree, so that the port
# budgets count from its mean register arrival.
set ::clock_tree_built 1
flow_constraints
estimate_parasitics -placement

proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc buffer_lead {name scene} {
    set arrival [clock_arrival [get_pins $name/[lindex $::sram_clock_pins 0]] $scene]
    return [expr {[mean_clock_arrival $::clock_port $scene] - $arrival}]
}

# A buffer that is further ahead than the aim asks gets delay cells
# before its branch buffer, one at a time.
set aim [expr {$sram_clock_lead - $sram_clock_routed_gain}]
dict for {name buffer} $branch_buffers {
    set steps 0
    while {[set lead [buffer_lead $name slow]] > $aim + $sram_clock_tolerance} {
        insert_buffer -buffer_cell $sram_clock_delay -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name [$buffer getName]_delay$steps -net_name [$buffer getName]_delay${steps}_clk
        detailed_placement
        estimate_parasitics -placement
        if {[incr steps] > 8} {
            error "$name stays [format %.3f $lead] ns ahead after $steps delay cells"
        }
    }
    if {$lead < $aim - $sram_clock_tolerance} {
        error [format "%s leads the registers by %.3f ns, short of the aim of %.2f ns" $name $lead $aim]
    }
    puts [format "buffer branch: %s leads by %.3f ns at slow after %d delay cells, aim %.2f ns" $name $lead $steps $aim]
}

# ----------------------------------------------------------------- repair
# The branch keeps its cells through the repair, which would otherwise
# resize them and move the lead.
foreach inst [$block getInsts] {
    if {[string match buffer_clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set report [open $out/5_cts_clock.rpt w]
foreach scene {slow fast} {
    puts $report [format "%-5s mean register arrival %.3f ns" $scene [mean_clock_arrival $clock_port $scene]]
}
dict for {name buffer} $branch_buffers {
    foreach scene {slow fast} {
        puts $report [format "%-5s %s clock pins lead the registers by %.3f ns" $scene $name [buffer_lead $name $scene]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sector_master} {
        foreach scene {slow fast} {
            puts $report [format "%-5s %s clock pin at %.3f ns" $scene [$inst getName] \
                [clock_arrival [get_pins [$inst getName]/$clock_port] $scene]]
        }
    }
}
close $report
report_clock_latency > $out/5_cts_latency.rpt
stage_report 5_cts
foreach scene {slow fast} {
    puts [format "clock tree %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# ------------------------------------------------------------------ write
write_db  $out/5_cts.odb
write_def $out/5_cts.def
