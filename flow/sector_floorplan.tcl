# ============================================================================
# sector_floorplan.tcl   sector outline, banks, keep-outs and pins
# ============================================================================

source flow/views.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
dict for {layer pitch} $track_pitch {
    make_tracks $layer -x_pitch [lindex $pitch 0] -y_pitch [lindex $pitch 1] \
        -x_offset 0 -y_offset 0
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

lassign $core_area core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------- banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp $bank_index_pattern [$inst getName] -> index]} {
        error "macro [$inst getName] has no bank number in its name"
    }
    dict set banks $index $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    error "expected banks 0 to 3, found [dict keys $banks]"
}

set master      [[dict get $banks 0] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Banks 0 and 1 face south from the north edge (R0 keeps the pins at the
# bottom). Banks 2 and 3 are mirrored so that their pins face north.
dict for {index inst} $banks {
    set column [expr {$index % 2}]
    set x [expr {$core_x0 + $west_end_width + $column * ($bank_width + $bank_gap)}]
    if {$index < 2} {
        set y [expr {$core_y1 - $bank_height}]
        set orient R0
    } else {
        set y $core_y0
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- keep-outs
proc placement_blockage {block dbu x0 y0 x1 y1} {
    return [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# A thin strip along each pin edge leaves the Metal2 pins their access. The
# short sides get a wider strip because Metal1 to Metal4 are blocked over
# the bank, and cells jammed against it cannot escape sideways.
dict for {index inst} $banks {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$index < 2} {
        placement_blockage $block $dbu [expr {$x0 - $halo_side}] [expr {$y0 - $halo_pin_edge}] \
            [expr {$x1 + $halo_side}] $y1
    } else {
        placement_blockage $block $dbu [expr {$x0 - $halo_side}] $y0 \
            [expr {$x1 + $halo_side}] [expr {$y1 + $halo_pin_edge}]
    }
}

# The gap between the banks of one row is a pocket open only to the
# channel, under banks that block the lower metals, so no cell goes there.
foreach {west east} {0 1 2 3} {
    set west_box [[dict get $banks $west] getBBox]
    set east_box [[dict get $banks $east] getBBox]
    placement_blockage $block $dbu [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
        [expr {[$east_box xMin] / double($dbu)}] [expr {[$east_box yMax] / double($dbu)}]
}

cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# --------------------------------------------------------------------- pins
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set west 1
        }
    }
    if {$west} {
        lappend west_ports $name
    } elseif {$name ne $clock_port} {
        lappend east_ports $name
    }
}

set die_x1 [lindex $die_area 2]
set die_y1 [lindex $die_area 3]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $die_x1 [expr {$die_y1 / 2.0}]] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_min_distance \
    -corner_avoidance $pin_corner_avoidance

# -------------------------------------------------------------------- write
write_db  $::env(OUT_DIR)/1_floorplan.odb
write_def $::env(OUT_DIR)/1_floorplan.def
