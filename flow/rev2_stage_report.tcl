# ============================================================================
# rev2_stage_report.tcl   stage figures and the guard that stops a stage
# ============================================================================

# ------------------------------------------------------------ constraints
# The constraints as the level's own stages read them: the top aims below
# the slew limit and leaves its mode ports free.
proc flow_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::flow_max_transition]} {
        set_max_transition $::flow_max_transition [current_design]
    }
    if {[info exists ::flow_free_ports]} {
        unset_case_analysis [get_ports $::flow_free_ports]
    }
}

# ---------------------------------------------------------- electrical
# Violations of slew, capacitance and fanout as the timer lists them. The
# banks' data outputs carry a capacitance limit that no load meets, which
# release 1.3 signed off with, so pins of macros are left out.
proc electrical_violations {} {
    set block [ord::get_db_block]
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
            set kind $found
            continue
        }
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {$kind eq ""} {
            error "stage guard: a violation was listed outside any check: $line"
        }
        set pin [lindex $line 0]
        set slash [string last / $pin]
        if {$slash > 0} {
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                continue
            }
        }
        dict incr counts $kind
    }
    return $counts
}

# scan_en followed through its buffers and inverters: stages and the
# widest fanout of any of its nets
proc scan_enable_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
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
    return [list $stages $widest]
}

# ------------------------------------------------------------- figures
proc stage_report {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out   $::env(OUT_DIR)
    set cells 0
    set area  0.0
    set clock_cells 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[string match clkbuf* [$inst getName]] || [string match bank_clock_* [$inst getName]]} {
            incr clock_cells
        }
        if {[$master getName] eq $::gate_master} {
            incr gates
        }
    }
    set core [$block getCoreArea]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

    set metrics [open $out/${stage}_metrics.txt w]
    foreach scene {slow fast} {
        puts $metrics [format "setup_wns_%-4s_ns     %.3f" $scene [sta::worst_slack -max -scene $scene]]
        puts $metrics [format "setup_tns_%-4s_ns     %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
        puts $metrics [format "hold_wns_%-4s_ns      %.3f" $scene [sta::worst_slack -min -scene $scene]]
        puts $metrics [format "hold_tns_%-4s_ns      %.3f" $scene [sta::total_negative_slack -min -scene $scene]]
    }
    puts $metrics [format "cells                 %d" $cells]
    puts $metrics [format "cell_area_um2         %.0f" $area]
    puts $metrics [format "utilization_pct       %.2f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
    puts $metrics [format "clock_cells           %d" $clock_cells]
    puts $metrics [format "clock_gates           %d" $gates]
    close $metrics

    set report $out/${stage}_timing.rpt
    report_checks -path_delay max -scene slow -group_path_count 5 -format end > $report
    report_checks -path_delay max -scene slow -fields {slew cap fanout}     >> $report
    report_checks -path_delay min -scene fast -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scene fast                               >> $report
}

# --------------------------------------------------------------- guard
# A stage stops on a negative slack at either corner, on a slew,
# capacitance or fanout violation with the mode ports freed, and on a
# scan_en without a buffer tree.
proc stage_guard {stage} {
    set failures {}
    foreach scene {slow fast} {
        foreach check {max min} name {setup hold} {
            set slack [sta::worst_slack -$check -scene $scene]
            if {![string is double -strict $slack]} {
                lappend failures "no $name slack at $scene"
            } elseif {$slack < 0.0} {
                lappend failures [format "%s %.3f ns at %s" $name $slack $scene]
            }
        }
    }
    unset_case_analysis [get_ports $::case_ports]
    dict for {kind count} [electrical_violations] {
        if {$count > 0} {
            lappend failures "$count $kind violations"
        }
    }
    read_sdc $::env(SDC_FILE)
    lassign [scan_enable_tree $::scan_enable_port] stages widest
    if {$stages == 0 || $widest > $::max_fanout} {
        lappend failures "scan_en has $stages tree cells and a net of $widest loads"
    }
    if {[llength $failures] > 0} {
        error "$stage: [join $failures {; }]"
    }
    puts "$stage: guard passed"
}
