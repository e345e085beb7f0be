# ============================================================================
# rev2_check.tcl   stage guard and spare leaves on a saved layout
# ============================================================================

source $::env(VIEWS_TCL)
source $::env(REV2_SETTINGS)
source flow/settings/spares.tcl
source $::env(SPARE_SETTINGS)
source flow/rev2_spare_points.tcl
source flow/rev2_stage_report.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set label $::env(CHECK_LABEL)
set parts $::env(CHECK_PARTS)

# ---------------------------------------------------------- spare leaves
# The leaves nearest the grid points must keep a free load. Where the
# spare stage has run, each group's clock buffer is listed with the
# nearest leaf that has one, for a later change to take.
if {"leaves" in $parts} {
    set points [spare_grid_points $block]
    lassign [spare_leaf_lines $block $points $clock_port] lines full
    set leaves [clock_leaves $block $clock_port $gate_master]
    set free [dict filter $leaves script {net loads} {expr {[leaf_loads $net] <= $spare_leaf_loads}}]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {[regexp {^spare_g(\d+)_clkbuf0$} $inst -> group]} {
            lassign [pin_location [[$block findInst $inst] findITerm A]] x y
            lassign [nearest_leaf $block $free [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] net distance
            lappend lines [format "spare group %s clock buffer: leaf %-32s %d loads, %.1f um away" \
                $group [$net getName] [leaf_loads $net] $distance]
        }
    }
    set report [open $::env(OUT_DIR)/${label}_spare_leaves.rpt w]
    foreach line $lines {
        puts $report $line
    }
    close $report
    if {$full > 0} {
        puts "spare leaves: FAIL: $full of [llength $points] leaves nearest a spare point hold more than $spare_leaf_loads loads"
        exit 1
    }
    puts "spare leaves: PASS: the leaves nearest all [llength $points] spare points hold at most $spare_leaf_loads loads"
}

# ------------------------------------------------------------------ guard
# On the final parasitics where a SPEF is given, else on placement
# estimates
if {"guard" ni $parts} {
    exit 0
}
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock  -layer $clock_wire_layer
    estimate_parasitics -placement
}
stage_guard $label
