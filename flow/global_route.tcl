# ============================================================================
# global_route.tcl   global route, repair on its wires and antennas
# ============================================================================

source flow/corner_views.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------- port diodes
# The abstract that the top routes against has no antenna values, so the
# top's wires into the sector's inputs go unchecked there. Each input gets
# a diode beside its pin to carry that charge.
set diode_master [$db findMaster $antenna_diode]
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set diode [odb::dbInst_create $block $diode_master port_diode$index]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {min([$pin_box xMin], [[$block getCoreArea] xMax] - 10 * $dbu)}] [$pin_box yMin]
    $diode setPlacementStatus PLACED
    incr index
}
detailed_placement
global_connect
puts "port diodes: $index"

# ------------------------------------------------------------- global route
set congestion $::env(OUT_DIR)/6_groute_congestion.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------ repair
# The mode ports are held by case analysis, under which the timer sees no
# edge on their buffer trees, while sign-off holds those trees to the slew
# limit all the same. They are freed for the design repair and held again
# for the timing repair.
global_route -start_incremental
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $::env(SDC_FILE)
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

# ----------------------------------------------------------------- summary
estimate_parasitics -global_routing
set metrics [open $::env(OUT_DIR)/6_groute_metrics.txt w]
foreach scene {slow fast} {
    puts $metrics [format "setup_wns_%-4s_ns  %.3f" $scene [sta::worst_slack -max -scene $scene]]
    puts $metrics [format "setup_tns_%-4s_ns  %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $metrics [format "hold_wns_%-4s_ns   %.3f" $scene [sta::worst_slack -min -scene $scene]]
}
close $metrics
report_checks -path_delay max -fields {slew cap fanout} > $::env(OUT_DIR)/6_groute_timing.rpt
report_checks -path_delay min                          >> $::env(OUT_DIR)/6_groute_timing.rpt
report_tns

# Global route fails by itself on overflow. Detailed routing starts only
# from a route that also nearly meets timing at both corners.
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
if {$setup_wns < $groute_setup_floor || $hold_wns < $groute_hold_floor} {
    error [format "global route: setup %.3f ns and hold %.3f ns, below %.2f and %.2f ns" \
        $setup_wns $hold_wns $groute_setup_floor $groute_hold_floor]
}

# ------------------------------------------------------------------ write
write_guides $::env(OUT_DIR)/6_groute.guide
write_db  $::env(OUT_DIR)/6_groute.odb
write_def $::env(OUT_DIR)/6_groute.def
