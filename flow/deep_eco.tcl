# ============================================================================
# deep_eco.tcl   repair on extracted wires, then the clock trim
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
set out   $::env(OUT_DIR)

# ------------------------------------------------------------- clock trim
# Routing and the repair move the registers' mean clock arrival by up to
# 0.4 ns from the tree's estimate, and the buffers' branch and the
# sectors' trunk far less. Both are set again here on extracted wires,
# each clock pin to its own offset before the mean arrival. A pin too far
# ahead gets one more delay cell before the buffer that drives it, one too
# late loses one, and the touched nets are routed again.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at slow"
    }
    return [expr {($early + $late) / 2.0}]
}

# The extracted wires reach the timer through a SPEF, as at sign-off.
proc read_extraction {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::out/8_eco_trim.spef
    read_spef $::out/8_eco_trim.spef
}

proc routed_violations {report} {
    detailed_route -output_drc $report -droute_end_iter $::route_end_iteration \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    return $markers
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# Clock pins as {instance pin offset tolerance delay_cell}
set clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        lappend clock_pins [list [$inst getName] [lindex $sram_clock_pins 0] $sram_clock_lead \
            $sram_clock_tolerance $sram_clock_delay]
    } elseif {$master eq $sector_master} {
        lappend clock_pins [list [$inst getName] $clock_port $sector_clock_offset \
            $sector_clock_tolerance $sector_clock_delay]
    }
}

# A pin is trimmed one way only, so that a step larger than the window
# cannot swing it to and fro.
set directions {}

set trimmed [get_cells -quiet {buffer_clock_* *_trim*}]
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
    flow_constraints
    read_extraction
    set mean  [mean_clock_arrival $clock_port slow]
    set edits {}
    foreach entry $clock_pins {
        lassign $entry name pin offset tolerance cell
        set ahead [expr {$mean - [clock_arrival [get_pins $name/$pin]]}]
        puts [format "clock trim %d: %s/%s %.3f ns before the mean arrival, %.2f asked" $round $name $pin $ahead $offset]
        set later [expr {$ahead > $offset}]
        if {abs($ahead - $offset) > $clock_trim &&
            (![dict exists $directions $name] || [dict get $directions $name] == $later)} {
            dict set edits $name [list $pin $later $cell]
            dict set directions $name $later
        }
    }
    if {[dict size $edits] == 0} {
        break
    }

    unset_dont_touch $trimmed
    global_route -start_incremental
    set touched {}
    dict for {name edit} $edits {
        lassign $edit pin later cell
        set leaf  [driver [[[$block findInst $name] findITerm $pin] getNet]]
        set input [[$leaf findITerm A] getNet]
        if {$later} {
            set tag [$leaf getName]_trim$round
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$leaf getName]/A] \
                -buffer_name $tag -net_name ${tag}_clk
            lappend touched $input [[$leaf findITerm A] getNet]
        } else {
            set delay [driver $input]
            # Only a cell that the branch or the trim put in is taken out.
            if {![string match *_trim* [$delay getName]] && ![string match buffer_clock_*_delay* [$delay getName]]} {
                error "clock trim: $name/$pin is late with no delay cell of its own to take out"
            }
            set upstream [[$delay findITerm A] getNet]
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $upstream
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $input
            lappend touched $upstream
        }
    }
    detailed_placement
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set markers [routed_violations $out/8_eco_trim_drc.rpt]
    set trimmed [get_cells -quiet {buffer_clock_* *_trim*}]
    set_dont_touch $trimmed
}

# ------------------------------------------------------------- hold again
# The trim moves clocks that the repair has already timed (a later sector
# clock took 0.07 ns of hold at fast in run r92), so hold is repaired once
# more on the trimmed tree, on global-route estimates for the nets that
# the repair changes.
flow_constraints
read_extraction
set before [sta::worst_slack -min -scene fast]
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $trim_hold_margin
detailed_placement
global_route -end_incremental
set markers [routed_violations $out/8_eco_trim_drc.rpt]

flow_constraints
read_extraction
puts [format "eco: hold at fast %.3f ns after the trim, %.3f ns after its repair" $before \
    [sta::worst_slack -min -scene fast]]
set mean [mean_clock_arrival $clock_port slow]
set failures {}
foreach entry $clock_pins {
    lassign $entry name pin offset tolerance
    set ahead [expr {$mean - [clock_arrival [get_pins $name/$pin]]}]
    puts [format "clock trim: %s/%s %.3f ns before the mean arrival of %.3f ns" $name $pin $ahead $mean]
    if {abs($ahead - $offset) > $tolerance} {
        lappend failures [format "%s/%s is %.3f ns before the mean arrival, outside %.2f +/- %.2f ns" \
            $name $pin $ahead $offset $tolerance]
    }
}

# ---------------------------------------------------------------- checks
set antennas [check_antennas -report_file $out/8_eco_antenna.rpt]
puts "eco: $markers router violations, $antennas antenna violations after the clock trim"
if {$markers > 0 || $antennas > 0} {
    lappend failures "$markers router and $antennas antenna violations"
}
stage_report 8_eco
if {[llength $failures] > 0} {
    error "eco: [join $failures {; }]"
}

# ------------------------------------------------------------------ write
write_db  $out/8_eco.odb
write_def $out/8_eco.def
