# ============================================================================
# speed_cts.tcl   sector clock tree, bank branch and repair
# ============================================================================

source $::env(VIEWS_TCL)
source $::env(REV2_SETTINGS)
source flow/settings/spares.tcl
source $::env(SPARE_SETTINGS)
source flow/rev2_spare_points.tcl
source flow/rev2_stage_report.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(OUT_DIR)

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# -------------------------------------------------------------------- ties
# Placement buffered the tie nets into trees, which the timer here takes
# as constant while sign-off times their edges against the slew limit.
# Each tree gives way to tie cells of up to max_fanout nearby loads.
proc tie_leaves {net inverted} {
    set leaves {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend cells $inst
            lassign [tie_leaves [[output_of $inst] getNet] [expr {$inverted ^ ($kind eq "inv")}]] more_leaves more_cells
            lappend leaves {*}$more_leaves
            lappend cells {*}$more_cells
        } else {
            lappend leaves [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend leaves [list $bterm $inverted]
    }
    return [list $leaves $cells]
}

set tie_outputs {sg13g2_tiehi {L_HI 1} sg13g2_tielo {L_LO 0}}
set tie_loads   {0 {} 1 {}}
set old_ties    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master]} {
        continue
    }
    lassign [dict get $tie_outputs $master] pin value
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [tie_leaves $net 0] leaves cells
    if {[llength $cells] == 0 && [llength $leaves] <= $max_fanout} {
        continue
    }
    foreach leaf $leaves {
        lassign $leaf load inverted
        dict lappend tie_loads [expr {$value ^ $inverted}] $load
    }
    lappend old_ties $inst {*}$cells
}
foreach inst $old_ties {
    set output [output_of $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        foreach load [concat [$net getITerms] [$net getBTerms]] {
            $load disconnect
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
}

# A port gets a tie cell of its own, so that no two ports share a net.
set tie_count 0
dict for {value loads} $tie_loads {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin    [expr {$value ? "L_HI" : "L_LO"}]
    set placed {}
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            set box [[lindex [$load getBPins] 0] getBBox]
            lappend placed [list $load [$box xMin] [$box yMin] 1]
        } else {
            lappend placed [list $load {*}[[$load getInst] getLocation] 0]
        }
    }
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $placed]] {
        if {[lindex $entry 3]} {
            lappend groups [list $entry]
            continue
        }
        lappend group $entry
        if {[llength $group] == $max_fanout} {
            lappend groups $group
            set group {}
        }
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    foreach group $groups {
        set tie [odb::dbInst_create $block [$db findMaster $master] tie_cell$tie_count]
        set net [odb::dbNet_create $block tie_cell${tie_count}_net]
        [$tie findITerm $pin] connect $net
        set x 0
        set y 0
        foreach entry $group {
            [lindex $entry 0] connect $net
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr tie_count
    }
}
global_connect
detailed_placement
puts "ties: [llength $old_ties] tie and tree cells replaced by $tie_count tie cells"

# ------------------------------------------------------------- port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ------------------------------------------------------------ bank clock pins
# The banks' clock pins leave the clock net, so that the tree balances the
# registers and the gates alone.
set clock_bterm [$block findBTerm $clock_port]
set root_net    [$clock_bterm getNet]
set bank_pins   {}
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
        lappend bank_pins $iterm
    }
}
if {[llength $bank_pins] == 0} {
    error "no bank clock pin found"
}

# ------------------------------------------------------------- register tree
# Stand-ins keep a free load on the leaves nearest the spare grid points.
# The gates were copied to their clusters beforehand, so the tree copies
# none of its own.
set points    [spare_grid_points $block]
set stand_ins [place_stand_ins $block $points $clock_port $spare_leaf_sink]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones
puts "spare leaves: [remove_stand_ins $block $stand_ins] tree buffers left without a load removed"
detailed_placement

# ------------------------------------------------------------ bank clock tree
# A root buffer beside the port drives one buffer a bank column, in the
# middle of the channel on the line of the clock pins, as in release 1.3.
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set core      [$block getCoreArea]
set channel_y [um [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set columns   {}
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round([um $x] / 10.0) * 10}] $iterm
}
set port_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set root [clock_buffer $sram_clock_buffer bank_clock_root $root_net [expr {[um [$port_box xMin]] - 20.0}] $channel_y]

set bank_buffers {}
set index 0
foreach column [lsort -integer -decreasing [dict keys $columns]] {
    set buffer [clock_buffer $sram_clock_buffer bank_clock_column$index [[output_of $root] getNet] $column $channel_y]
    foreach iterm [dict get $columns $column] {
        $iterm connect [[output_of $buffer] getNet]
        dict set bank_buffers [[$iterm getInst] getName] $buffer
    }
    incr index
}
detailed_placement

# --------------------------------------------------------- bank clock lead
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc bank_lead {bank scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $bank/[lindex $::sram_clock_pins 0]]}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at $bank in $scene"
    }
    return [expr {[mean_clock_arrival $::clock_port $scene] - ($early + $late) / 2.0}]
}

dict for {bank buffer} $bank_buffers {
    set steps 0
    while {[set lead [bank_lead $bank slow]] > $sram_clock_lead + $sram_clock_tolerance} {
        insert_buffer -buffer_cell $sram_clock_delay -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name [$buffer getName]_delay$steps -net_name [$buffer getName]_delay${steps}_clk
        detailed_placement
        estimate_parasitics -placement
        if {[incr steps] > 8} {
            error "$bank stays [format %.3f $lead] ns ahead after $steps delay cells"
        }
    }
    if {$lead < $sram_clock_lead - $sram_clock_tolerance} {
        error [format "%s leads the registers by %.3f ns, short of %.2f ns" $bank $lead $sram_clock_lead]
    }
}
foreach inst [$block getInsts] {
    if {[string match bank_clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# ------------------------------------------------------------ spare leaves
set moves [free_spare_leaves $block $points $clock_port]
foreach move $moves {
    puts "spare leaves: moved $move"
}

# ------------------------------------------------------------- recovery
# Cells whose paths keep more than the recovery margin of setup slack are
# downsized, and the design and timing are repaired after.
estimate_parasitics -placement
report_power -scene slow > $out/5_cts_power_before.rpt
repair_timing -recover_power $recover_percent -setup_margin $recover_margin
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The timing repairs can leave a long net over the slew limit on the test
# paths, which the guard times with case analysis off.
repair_design -case_ports
detailed_placement

# Legalizing after the repairs can move a tree buffer and so change the
# leaf nearest a spare point: those leaves are freed again.
lappend moves {*}[free_spare_leaves $block $points $clock_port]
check_placement -verbose

# --------------------------------------------------------------- reports
estimate_parasitics -placement
report_power -scene slow > $out/5_cts_power.rpt
stage_report 5_cts

set report [open $out/5_cts_clock.rpt w]
foreach scene {slow fast} {
    puts $report [format "%-5s mean register arrival %.3f ns" $scene [mean_clock_arrival $clock_port $scene]]
}
dict for {bank buffer} $bank_buffers {
    foreach scene {slow fast} {
        puts $report [format "%-5s %s clock pins lead the registers by %.3f ns" $scene $bank [bank_lead $bank $scene]]
    }
}
lassign [spare_leaf_lines $block $points $clock_port] lines full
foreach line $lines {
    puts $report $line
}
foreach move $moves {
    puts $report "spare leaf move: $move"
}
close $report
if {$full > 0} {
    error "spare leaves: $full leaves nearest a spare point hold more than $spare_leaf_loads loads"
}
stage_guard 5_cts

# ------------------------------------------------------------------ write
write_db  $out/5_cts.odb
write_def $out/5_cts.def
