# ============================================================================
# top_global_route.tcl   sector antennas, global route and repair
# ============================================================================

source flow/top_views.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports $held_ports]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------- sector antennas
# The router sees no gate area behind a sector pin, so each sector input
# gets a diode beside its pin, and each gate that a sector output drives
# gets one beside it.
set diode_master [$db findMaster $antenna_diode]
set diode_count  0
set aims         {}

proc add_diode {net x y} {
    global block diode_master diode_count antenna_pin aims
    set inst [odb::dbInst_create $block $diode_master sector_antenna_$diode_count]
    [$inst findITerm $antenna_pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set aims $inst [list $x $y]
    incr diode_count
}

set offset [expr {round($antenna_offset * $dbu)}]
set width  [$diode_master getWidth]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtp_sector"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            set west [expr {$x < ([$box xMin] + [$box xMax]) / 2}]
            set x [expr {$west ? [$box xMin] - $offset - $width : [$box xMax] + $offset}]
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "mtp_sector"} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net [expr {$x + $offset}] $y
                }
            }
        }
    }
}
global_connect
detailed_placement

# A diode that legal placement took far from its pin, as beside the
# readout buffers where no rows are, would only lengthen the net, so it
# is removed again.
set far_limit [expr {round($antenna_far_limit * $dbu)}]
set removed 0
dict for {inst aim} $aims {
    lassign [$inst getLocation] x y
    if {abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1]) > $far_limit} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "sector antennas: [expr {$diode_count - $removed}] diodes placed, $removed removed as too far from their pins"
check_placement -verbose

# ------------------------------------------------------------- global route
set congestion $::env(OUT_DIR)/6_groute_congestion.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion

estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts [format "global route %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# ------------------------------------------------------------------ repair
global_route -start_incremental
repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ---------------------------------------------------------------- antennas
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect

check_placement -verbose
set antennas [check_antennas -report_file $::env(OUT_DIR)/6_groute_antenna.rpt]
puts "global route: $antennas antenna violations left"

estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts [format "repaired %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scene slow -fields {slew cap fanout} >  $::env(OUT_DIR)/6_groute_timing.rpt
report_checks -path_delay min -scene fast                           >> $::env(OUT_DIR)/6_groute_timing.rpt

# ------------------------------------------------------------------ write
write_guides $::env(OUT_DIR)/6_groute.guide
write_db  $::env(OUT_DIR)/6_groute.odb
write_def $::env(OUT_DIR)/6_groute.def
