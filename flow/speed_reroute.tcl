# ============================================================================
# speed_reroute.tcl   nets of the settings' list routed again
# ============================================================================

source $::env(VIEWS_TCL)
source $::env(REV2_SETTINGS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set out   $::env(OUT_DIR)

# ------------------------------------------------------------------ nets
set nets {}
foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: no net $name"
    }
    lappend nets $net
}

# -------------------------------------------------------------- reroute
# Each listed net loses its wires and guides and is routed from scratch;
# nothing else is placed or moved.
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set violations $out/9_reroute_drc.rpt
detailed_route -output_drc $violations -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

set markers 0
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
set antennas [check_antennas -report_file $out/9_reroute_antenna.rpt]
set faults [check_wiring]
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        error "reroute: [$net getName] has no wires after routing"
    }
}
puts "reroute: [llength $nets] nets routed again, $markers router violations, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $antennas > 0 || $faults > 0} {
    error "reroute: $markers router violations, $antennas antenna violations and $faults wiring faults left"
}

# ------------------------------------------------------------------ write
write_db  $out/9_reroute.odb
write_def $out/9_reroute.def
