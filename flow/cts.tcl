# ============================================================================
# cts.tcl   register clock tree, early bank clock and repair
# ============================================================================

source flow/corner_views.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use

# -------------------------------------------------------------------- ties
# Placement buffered the tie-high nets of the flops' reset pins into trees
# of single-size buffers and inverters. The timer here takes those nets as
# constant and sees no slew on them, while sign-off times them through the
# trees and finds edges over the limit. Each tree is replaced by tie cells
# of up to max_fanout nearby loads each.
proc tie_tree {net inverted} {
    set leaves {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            lappend cells $inst
            set output [lindex [lmap candidate [$inst getITerms] {
                expr {[$candidate isOutputSignal] ? $candidate : [continue]}
            }] 0]
            lassign [tie_tree [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]] below_leaves below_cells
            lappend leaves {*}$below_leaves
            lappend cells {*}$below_cells
        } else {
            lappend leaves [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend leaves [list $bterm $inverted]
    }
    return [list $leaves $cells]
}

set tie_masters {sg13g2_tiehi {L_HI 1} sg13g2_tielo {L_LO 0}}
set tie_loads {0 {} 1 {}}
set removed_ties {}
set removed_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_masters $master]} {
        continue
    }
    set net [[$inst findITerm [lindex [dict get $tie_masters $master] 0]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set value [lindex [dict get $tie_masters $master] 1]
    lassign [tie_tree $net 0] leaves cells
    if {[llength $cells] == 0 && [llength $leaves] <= $max_fanout} {
        continue
    }
    foreach leaf $leaves {
        lassign $leaf load inverted
        dict lappend tie_loads [expr {$value ^ $inverted}] $load
    }
    lappend removed_ties $inst
    lappend removed_cells {*}$cells
}

foreach inst [concat $removed_cells $removed_ties] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            foreach load [concat [$net getITerms] [$net getBTerms]] {
                $load disconnect
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

set index 0
dict for {value loads} $tie_loads {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$value ? "L_HI" : "L_LO"}]
    set located [lmap load $loads {
        if {[string match *dbBTerm* $load]} {
            set box [[lindex [$load getBPins] 0] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        } else {
            lassign [[$load getInst] getLocation] x y
        }
        list $load $x $y
    }]
    set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]

    # A port gets a tie cell of its own, so that no two ports share a net.
    set groups {}
    set group {}
    foreach entry $located {
        if {[string match *dbBTerm* [lindex $entry 0]]} {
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
        set tie [odb::dbInst_create $block [$db findMaster $master] tie_cell$index]
        set net [odb::dbNet_create $block tie_cell${index}_net]
        [$tie findITerm $output] connect $net
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry load load_x load_y
            $load connect $net
            incr x $load_x
            incr y $load_y
        }
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr index
    }
}
global_connect
detailed_placement
puts "ties: [llength $removed_ties] tie cells and [llength $removed_cells] tree cells replaced by $index tie cells"

# ------------------------------------------------------------- port buffers
# Every switching port meets one buffer, which faces the top's wire, and
# no logic. Clock and case-analysis ports are left to their own trees.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ------------------------------------------------------------ bank clock pins
# The banks' clock pins come off the clock net before the tree is built, so
# that the tree balances the registers alone.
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
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -max_skew $cts_max_skew

# ------------------------------------------------------------ bank clock tree
# A root buffer stands beside the clock port and drives one buffer a bank
# column, which stands in the middle of the channel on the line of the
# clock pins and drives the clock pins of both banks of its column. The
# branch has three stages against the six of the register tree, which
# gives the banks their lead.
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

set core      [$block getCoreArea]
set channel_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set columns {}
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round($x / double($dbu) / 10.0) * 10}] $iterm
}

set port_box  [[lindex [$clock_bterm getBPins] 0] getBBox]
set port_x    [expr {[$port_box xMin] / double($dbu) - 20.0}]
set root      [clock_buffer $sram_clock_buffer bank_clock_root $root_net $port_x $channel_y]
set root_clock_net [[$root findITerm X] getNet]

set bank_buffers {}
set index 0
foreach column [lsort -integer -decreasing [dict keys $columns]] {
    set buffer [clock_buffer $sram_clock_buffer bank_clock_column$index $root_clock_net $column $channel_y]
    foreach iterm [dict get $columns $column] {
        $iterm connect [[$buffer findITerm X] getNet]
        dict set bank_buffers [[$iterm getInst] getName] $buffer
    }
    incr index
}
detailed_placement

# --------------------------------------------------------- bank clock timing
# The constraints are read again on the built tree, so that the port
# budgets count from its mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc bank_lead {bank scene} {
    set arrival [clock_arrival [get_pins $bank/[lindex $::sram_clock_pins 0]] $scene]
    return [expr {[mean_clock_arrival core_clk $scene] - $arrival}]
}

# A bank that is further ahead than the lead asks gets delay cells before
# its column buffer, one at a time.
dict for {bank buffer} $bank_buffers {
    set steps 0
    while {[set lead [bank_lead $bank slow]] > $sram_clock_lead + $sram_clock_tolerance} {
        set input [get_pins [$buffer getName]/A]
        insert_buffer -buffer_cell $sram_clock_delay -load_pins $input \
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

# ---------------------------------------------------------------- repair
# The bank branch keeps its cells through the repair, which would
# otherwise resize them and move the lead.
foreach inst [$block getInsts] {
    if {[string match bank_clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# --------------------------------------------------------------- reports
estimate_parasitics -placement
set report [open $::env(OUT_DIR)/5_cts_clock.rpt w]
foreach scene {slow fast} {
    puts $report [format "%-5s mean register arrival %.3f ns" $scene [mean_clock_arrival core_clk $scene]]
}
dict for {bank buffer} $bank_buffers {
    foreach scene {slow fast} {
        puts $report [format "%-5s %s clock pins lead the registers by %.3f ns" $scene $bank [bank_lead $bank $scene]]
    }
}

# scan_en tree, followed through its buffers and inverters
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set widest 0
set stages 0
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr stages
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
}
puts $report "scan_en tree: $stages buffers and inverters, widest fanout $widest"
close $report
if {$widest > $max_fanout || $stages == 0} {
    error "scan_en has no buffer tree within fanout $max_fanout (widest net $widest loads)"
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/5_cts.odb
write_def $::env(OUT_DIR)/5_cts.def
