# ============================================================================
# rev2_clock_report.tcl   clock tree levels, cells and arrivals, one corner
# ============================================================================

foreach name {LEF_FILES LIB_FILES INPUT_DB SPEF_FILE SDC_FILE DESIGN CORNER OUT_FILE GATE_MASTER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock report: cannot run: $name is not given"
        exit 2
    }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(INPUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        puts "clock report: cannot run: $file is missing"
        exit 2
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set gate_master $::env(GATE_MASTER)
set out [open $::env(OUT_FILE) w]
puts $out "design\t$::env(DESIGN)\tcorner\t$::env(CORNER)\tdb\t$::env(INPUT_DB)"

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

# ------------------------------------------------------------- clock cells
# Each clock is followed from its port through buffers, inverters and
# clock gates. A cell's level counts the cells from the port up to it, the
# cell itself included; a sink's level counts the cells ahead of it.
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clocks [get_property $clock full_name] [get_full_name $source]
        }
    }
}
if {[llength $clocks] == 0} {
    puts "clock report: cannot run: no clock has a port as its source"
    exit 2
}

set sink_pins {}
foreach {clock port} $clocks {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock report: cannot run: clock port $port has no net"
        exit 2
    }
    set cells [dict create]
    set sinks [dict create]
    set macros 0
    set others 0
    set nets [list [list [$bterm getNet] 0 0]]
    while {[llength $nets] > 0} {
        set next {}
        foreach entry $nets {
            lassign $entry net level gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[is_repeater $master] || ([$master getName] eq $gate_master && $pin eq "CLK")} {
                    set kind [expr {[$master getName] eq $gate_master ? "gate" : "buffer"}]
                    dict incr cells "[expr {$level + 1}] $kind [$master getName]"
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$level + 1}] \
                                [expr {$gated || $kind eq "gate"}]]
                        }
                    }
                } elseif {[$master isBlock]} {
                    incr macros
                    lappend sink_pins $clock [$master getName] [$inst getName]/$pin $level $gated
                } elseif {[get_property [get_pins [$inst getName]/$pin] is_register_clock]} {
                    dict incr sinks "$level $gated"
                    lappend sink_pins $clock [expr {$gated ? "gated" : "free"}] [$inst getName]/$pin $level $gated
                } else {
                    incr others
                }
            }
        }
        set nets $next
    }
    dict for {key count} $cells {
        lassign $key level kind master
        puts $out "cells\t$clock\t$level\t$kind\t$master\t$count"
    }
    dict for {key count} $sinks {
        lassign $key level gated
        puts $out "sinks\t$clock\t$level\t[expr {$gated ? "gated" : "free"}]\t$count"
    }
    puts $out "macro_sinks\t$clock\t$macros"
    puts $out "other_loads\t$clock\t$others"
}

# ---------------------------------------------------------------- arrivals
# Arrival at each sink, as the mean of early and late, for the registers
# behind no gate, those behind one and each macro master apart. The earlier of
# the two edges is the one that a tree's latency delays, on registers of
# either edge.
set arrivals [dict create]
set slews    [dict create]
foreach {clock kind name level gated} $sink_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "clock report: cannot run: sink $name is not found by the timer"
        exit 2
    }
    set edges {}
    foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts "clock report: cannot run: no clock arrival at $name"
            exit 2
        }
        lappend edges [expr {($early + $late) / 2.0}]
    }
    dict lappend arrivals "$clock $kind" [tcl::mathfunc::min {*}$edges]
    dict lappend slews "$clock $kind" [get_property $pin slew_max]
}
dict for {key values} $arrivals {
    lassign $key clock kind
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts $out [format "arrival\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $clock $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    puts $out [format "slew\t%s\t%s\t%.4f" $clock $kind [tcl::mathfunc::max {*}[dict get $slews $key]]]
}

# The timer's own skew, between registers joined by a path
foreach {clock port} $clocks {
    with_output_to_variable text {report_clock_skew -clock [get_clocks $clock] -digits 4}
    if {[regexp {(-?[0-9.]+) setup skew} $text -> skew]} {
        puts $out "timer_skew\t$clock\t$skew"
    } else {
        puts $out "timer_skew\t$clock\tnone"
    }
}
close $out
puts "clock report: wrote $::env(OUT_FILE)"
