# ============================================================================
# top_floorplan.tcl   top outline, sector stack, readout buffers and pins
# ============================================================================

source flow/views.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ outline
set sector_lef    [[ord::get_db] findMaster $sector_master]
set sector_width  [expr {[$sector_lef getWidth] / double($dbu)}]
set sector_height [expr {[$sector_lef getHeight] / double($dbu)}]

set core_width  [expr {$port_strip_width + $sector_width + $column_gap + $column_width}]
set core_height [expr {4 * $sector_height + 3 * $channel_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set die_area    [list 0 0 $die_width $die_height]
set core_area   [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
                     [expr {$die_height - $core_margin_y}]]
puts [format "top outline: %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
dict for {layer pitch} $track_pitch {
    make_tracks $layer -x_pitch [lindex $pitch 0] -y_pitch [lindex $pitch 1] \
        -x_offset 0 -y_offset 0
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

lassign $core_area core_x0 core_y0 core_x1 core_y1

proc placement_blockage {block dbu x0 y0 x1 y1} {
    return [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# ------------------------------------------------------------------ sectors
set sectors {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sector_master} {
        if {![regexp $sector_index_pattern [$inst getName] -> index]} {
            error "sector [$inst getName] has no number in its name"
        }
        dict set sectors $index $inst
    } elseif {$master eq $sram_master} {
        lappend buffers $inst
    }
}
if {[lsort [dict keys $sectors]] ne {0 1 2 3}} {
    error "expected sectors 0 to 3, found [dict keys $sectors]"
}
if {[llength $buffers] != 2} {
    error "expected two readout buffers, found [llength $buffers]"
}

set sector_x [expr {$core_x0 + $port_strip_width}]

dict for {index inst} $sectors {
    set y [expr {$core_y0 + (3 - $index) * ($sector_height + $channel_height)}]
    place_macro -macro_name [$inst getName] -location [list $sector_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Channels, measured between the placed sectors
foreach upper {0 1 2} {
    set lower [expr {$upper + 1}]
    set gap [expr {([[[dict get $sectors $upper] getBBox] yMin] -
                    [[[dict get $sectors $lower] getBBox] yMax]) / double($dbu)}]
    puts [format "channel between u_sector%d and u_sector%d: %.2f um" $upper $lower $gap]
    if {$gap < 0 || $gap > $channel_limit} {
        error [format "channel between u_sector%d and u_sector%d is %.2f um, outside 0 to %.2f um" \
            $upper $lower $gap $channel_limit]
    }
}

# The channels carry routes and the grid only, and the top's logic stays in
# the east column and the port strip.
foreach index {1 2 3} {
    set box [[dict get $sectors $index] getBBox]
    placement_blockage $block $dbu $core_x0 [expr {[$box yMax] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) + $channel_height}]
}

# -------------------------------------------------------- readout buffers
set column_x [expr {$sector_x + $sector_width + $column_gap}]
set master   [[lindex $buffers 0] getMaster]
set buffer_height [expr {[$master getWidth] / double($dbu)}]
set middle   [expr {($core_y0 + $core_y1) / 2.0}]
set row      3.78
set north_y  [expr {$core_y0 + ceil(($middle + $buffer_gap / 2.0 - $core_y0) / $row) * $row}]
set south_y  [expr {$core_y0 + floor(($middle - $buffer_gap / 2.0 - $buffer_height - $core_y0) / $row) * $row}]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] \
        y [list $north_y $south_y] {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R90 -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    placement_blockage $block $dbu [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - $halo_side}] \
        [expr {[$box xMax] / double($dbu) + $halo_pin_edge}] [expr {[$box yMax] / double($dbu) + $halo_side}]
}

cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_side

# The short rows left between the sectors and the readout buffers would
# hold Metal1 rails that no strap reaches, so they are removed.
set gap_x0 [expr {round(($sector_x + $sector_width) * $dbu)}]
set gap_x1 [expr {round($column_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1} {
        odb::dbRow_destroy $row
    }
}

# --------------------------------------------------------------------- pins
# Candidate links 2s and 2s+1 enter on the west edge beside sector s. All
# other ports leave on the east edge, the core clock at its middle.
set east_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name eq $clock_port} {
        continue
    }
    if {![string match cand* $name]} {
        lappend east_ports $name
    }
}
dict for {index inst} $sectors {
    set box [$inst getBBox]
    set links [list cand[expr {2 * $index}]_* cand[expr {2 * $index + 1}]_*]
    set names {}
    foreach pattern $links {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    set_io_pin_constraint -pin_names $names \
        -region left:[expr {[$box yMin] / double($dbu)}]-[expr {[$box yMax] / double($dbu)}]
}

place_pin -pin_name $clock_port -layer $pin_layer -location [list $die_width [expr {$die_height / 2.0}]] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_min_distance \
    -corner_avoidance $pin_corner_avoidance

# -------------------------------------------------------------------- write
write_db  $::env(OUT_DIR)/1_floorplan.odb
write_def $::env(OUT_DIR)/1_floorplan.def
