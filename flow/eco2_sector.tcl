# ============================================================================
# eco2_sector.tcl   metal-only change on the routed sector
# ============================================================================

source flow/corner_views.tcl
source flow/eco_map.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block   [ord::get_db_block]
set out     $::env(OUT_DIR)
set started [clock seconds]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------- base
# Every cell of the release, fill included, with its master, place and
# orientation, and the wire of every net
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc wire_lengths {} {
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set lengths [$net getName] [$wire getLength]
        }
    }
    return $lengths
}

set start_places [cell_places]
set start_wires  [wire_lengths]

# ---------------------------------------------------------------- mapping
global_route -start_incremental

set touched [apply_mapping $::env(ECO_MAP) eco2_]
foreach name $touched {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental

# ------------------------------------------------------------------ route
set violations $out/10_eco2_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set markers 0
if {[file exists $violations] && [file size $violations] > 0} {
    set file [open $violations]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$markers == 0} {
        error "eco2: no violation could be read from $violations"
    }
}
puts "eco2: $markers router violations"

set antennas [check_antennas -report_file $out/10_eco2_antenna.rpt]

# ------------------------------------------------------------- base kept
# Nothing may be placed, moved, resized or removed: the change is metal.
set cells_changed {}
set end_places [cell_places]
dict for {name place} $start_places {
    if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
        lappend cells_changed $name
    }
}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend cells_changed $name
    }
}

# Nets without a route after the change, and release nets that the router
# moved beside the touched ones
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
set moved_by_router {}
set end_wires [wire_lengths]
dict for {name length} $start_wires {
    if {$name in $touched} {
        continue
    }
    if {![dict exists $end_wires $name] || [dict get $end_wires $name] != $length} {
        lappend moved_by_router $name
    }
}

# ----------------------------------------------------------------- timing
extract_parasitics -for_timing

# Worst path through each new or re-pinned net at each corner, and the
# slew of every pin on it at the slow corner
set timing_report $out/10_eco2_timing.rpt
set report [open $timing_report w]
puts $report [format "%-48s %8s %8s %8s %8s %8s" net setup_slow setup_fast hold_slow hold_fast slew_slow]
close $report
set worst_setup 1e9
set worst_hold  1e9
foreach name [lsort $touched] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]/[[$iterm getMTerm] getName]
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] < 2} {
        continue
    }
    set pins [get_pins -of_objects [get_nets $name]]
    set values {}
    foreach {delay scene} {max slow max fast min slow min fast} {
        set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        lappend values $slack
        if {$slack ne "none" && $delay eq "max"} {
            set worst_setup [expr {min($worst_setup, $slack)}]
        } elseif {$slack ne "none"} {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set report [open $timing_report a]
    puts $report [format "%-48s %8s %8s %8s %8s %8.3f" $name {*}[lmap value $values {
        expr {$value eq "none" ? "-" : [format %.3f $value]}
    }] $slew]
    close $report
}

foreach scene {slow fast} {
    puts [format "eco2: %s: setup %.3f ns, hold %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# ----------------------------------------------------------------- report
set report [open $out/10_eco2.rpt w]
puts $report [format "nets touched        %d" [llength $touched]]
puts $report [format "nets unrouted       %d" [llength $unrouted]]
puts $report [format "release nets moved  %d" [llength $moved_by_router]]
puts $report [format "cells changed       %d" [llength $cells_changed]]
puts $report [format "router violations   %d" $markers]
puts $report [format "antenna violations  %d" $antennas]
puts $report [format "new paths setup     %.3f ns" $worst_setup]
puts $report [format "new paths hold      %.3f ns" $worst_hold]
puts $report [format "stage seconds       %d" [expr {[clock seconds] - $started}]]
foreach name [lsort $touched] {
    puts $report "touched $name"
}
foreach name $moved_by_router {
    puts $report "moved   $name"
}
foreach name $cells_changed {
    puts $report "changed $name"
}
close $report

# ------------------------------------------------------------ final views
# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

extract_parasitics
write_spef $out/final.spef

if {[llength $cells_changed] > 0} {
    error "eco2: [llength $cells_changed] cells placed, moved, resized or removed"
}
if {$markers > 0 || $antennas > 0 || [llength $unrouted] > 0} {
    error "eco2: $markers router violations, $antennas antenna violations and [llength $unrouted] unrouted nets left"
}
