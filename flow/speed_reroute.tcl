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

# ---------------------------------------------------------------- diodes
# A listed memory input gets an antenna diode of its own beside the pin,
# and its net is routed again with the others.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
global_route -start_incremental
foreach name $reroute_diode_pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "reroute: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "reroute: $name is no connected pin"
    }
    set net   [$iterm getNet]
    set diode [odb::dbInst_create $block $diode_master reroute_diode$diodes]
    [$diode findITerm $antenna_pin] connect $net
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {$net ni $nets} {
        lappend nets $net
    }
    incr diodes
}
if {$diodes > 0} {
    detailed_placement
    global_connect
}

# -------------------------------------------------------------- reroute
# Each listed net loses its wires and guides and is routed from scratch;
# nothing else is moved.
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
puts "reroute: [llength $nets] nets routed again, $diodes diodes added, $markers router violations, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $antennas > 0 || $faults > 0} {
    error "reroute: $markers router violations, $antennas antenna violations and $faults wiring faults left"
}

# ------------------------------------------------------------------ write
write_db  $out/9_reroute.odb
write_def $out/9_reroute.def
