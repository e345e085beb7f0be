# ============================================================================
# rev2_spare_points.tcl   spare grid points and their nearest clock leaves
# ============================================================================

# The spare stage steers each group at most spare_reach less the reach of
# its grid cell from its point, about 10 um, so the grid points stand in
# for the groups while the tree is built.
proc spare_grid_points {block} {
    set points {}
    foreach area [spare_areas $block] {
        lassign $area name x0 y0 x1 y1 shape
        set width  [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set best {}
        for {set columns 1} {$columns <= 64} {incr columns} {
            for {set rows 1} {$rows <= 64} {incr rows} {
                if {($shape eq "row" && $rows != 1) || ($shape eq "column" && $columns != 1)} {
                    continue
                }
                set reach [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
                if {$reach > $::spare_grid_reach} {
                    continue
                }
                set count [expr {$columns * $rows}]
                if {$best eq "" || $count < [lindex $best 0] ||
                    ($count == [lindex $best 0] && $reach < [lindex $best 3])} {
                    set best [list $count $columns $rows $reach]
                }
            }
        }
        if {$best eq ""} {
            error "spare points: no grid reaches $name within $::spare_grid_reach um"
        }
        lassign $best count columns rows
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                    [expr {$y0 + ($row + 0.5) * $height / $rows}] $name]
            }
        }
    }
    return $points
}

# ------------------------------------------------------------ clock leaves
# Nets of the clock that no gate lies ahead of, followed from the port
# through buffers and inverters, that drive a register. Each maps to its
# register clock pins and its other loads.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc clock_leaves {block port gate_master} {
    set leaves [dict create]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock leaves: no net on port $port"
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set registers {}
            set others {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_repeater $inst]} {
                    lappend others $iterm
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[$master getName] eq $gate_master || [$master isBlock]} {
                    lappend others $iterm
                } else {
                    lappend registers $iterm
                }
            }
            if {[llength $registers] > 0} {
                dict set leaves $net [list $registers $others]
            }
        }
        set nets $next
    }
    return $leaves
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_loads {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# Leaf net with a pin nearest to the point {x y} in um, and the distance
proc nearest_leaf {block leaves x y} {
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    set nearest 1e12
    dict for {net loads} $leaves {
        foreach iterm [$net getITerms] {
            lassign [pin_location $iterm] px py
            set distance [expr {abs($px / double($dbu) - $x) + abs($py / double($dbu) - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $net
            }
        }
    }
    return [list $best $nearest]
}

# ------------------------------------------------------------ stand-ins
# The tree fills its leaves up to the fanout limit. A stand-in register
# beside the clock's register nearest each point joins that register's
# leaf while the tree is built and is taken out after, which leaves the
# leaf nearest the point a free load, however far the point lies from the
# clock's registers.
proc place_stand_ins {block points port master} {
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    dict for {net loads} [clock_leaves $block $port $::gate_master] {
        lappend registers {*}[lindex $loads 0]
    }
    if {[llength $registers] == 0} {
        error "spare leaves: no register on $port"
    }
    set clock_net [[$block findBTerm $port] getNet]
    set stand_ins {}
    set index 0
    foreach point $points {
        lassign $point x y
        set best ""
        foreach iterm $registers {
            lassign [pin_location $iterm] px py
            set distance [expr {abs($px - $x * $dbu) + abs($py - $y * $dbu)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}[[$iterm getInst] getLocation]]
            }
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_leaf_stand_in$index]
        [$inst findITerm CLK] connect $clock_net
        $inst setLocation [lindex $best 1] [lindex $best 2]
        $inst setPlacementStatus PLACED
        lappend stand_ins $inst
        incr index
    }
    return $stand_ins
}

# ---------------------------------------------------------- free leaves
# The leaf nearest a point can still be a full one. Of its registers but
# the one nearest the point, the one nearest to a leaf with room moves to
# that leaf, if the two arrive close together. Every leaf found nearest a
# point in any round keeps its free load, so that no register moves back
# onto it. Returns the moves made.
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    error "spare leaves: [$net getName] has no driver"
}

proc free_spare_leaves {block points port} {
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    set nearest [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set leaves [clock_leaves $block $port $::gate_master]
        foreach point $points {
            lassign $point x y
            lassign [nearest_leaf $block $leaves $x $y] net distance
            dict lappend nearest $net $point
        }
        set full [lmap net [dict keys $nearest] {
            expr {[dict exists $leaves $net] && [leaf_loads $net] > $::spare_leaf_loads ? $net : [continue]}
        }]
        if {[llength $full] == 0} {
            return $moves
        }
        foreach net $full {
            lassign [lindex [dict get $nearest $net] 0] px py
            set here [leaf_arrival $net]
            set registers [lindex [dict get $leaves $net] 0]
            lassign [nearest_leaf $block [dict create $net {}] $px $py] found to_point
            set best ""
            set closest ""
            dict for {other loads} $leaves {
                set limit [expr {[dict exists $nearest $other] ? $::spare_leaf_loads : $::max_fanout}]
                if {$other eq $net || [leaf_loads $other] + 1 > $limit} {
                    continue
                }
                set skew [expr {abs([leaf_arrival $other] - $here)}]
                foreach pin [$other getITerms] {
                    if {[$pin isOutputSignal]} {
                        lassign [pin_location $pin] ox oy
                    }
                }
                foreach iterm $registers {
                    lassign [pin_location $iterm] x y
                    if {(abs($x - $px * $dbu) + abs($y - $py * $dbu)) / double($dbu) <= $to_point + 1e-6} {
                        continue
                    }
                    set reach [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
                    if {$closest eq "" || $reach < [lindex $closest 1]} {
                        set closest [list [$other getName] $reach $skew]
                    }
                    if {$skew <= $::spare_leaf_skew && $reach <= $::spare_leaf_reach &&
                        ($best eq "" || $reach < [lindex $best 2])} {
                        set best [list $iterm $other $reach $skew]
                    }
                }
            }
            if {$best eq ""} {
                lassign $closest other reach skew
                error [format "spare leaves: no leaf with room near %s, nearest to the point (%.1f, %.1f);\
                    the closest, %s, lies %.1f um away and %.3f ns apart" [$net getName] $px $py $other $reach $skew]
            }
            lassign $best iterm other reach skew
            $iterm connect $other
            lappend moves [format "%s from %s to %s, %.1f um from its driver, %.3f ns apart" \
                [[$iterm getInst] getName] [$net getName] [$other getName] $reach $skew]
        }
        estimate_parasitics -placement
    }
    error "spare leaves: leaves nearest the points are still full after $round rounds"
}

# One line for each point, and the count of points whose leaf is full
proc spare_leaf_lines {block points port} {
    set leaves [clock_leaves $block $port $::gate_master]
    set lines {}
    set full 0
    foreach point $points {
        lassign $point x y area
        lassign [nearest_leaf $block $leaves $x $y] net distance
        set loads [leaf_loads $net]
        lappend lines [format "spare point %-13s (%7.1f, %7.1f)  leaf %-32s %d loads, %.1f um away" \
            $area $x $y [$net getName] $loads $distance]
        if {$loads > $::spare_leaf_loads} {
            incr full
        }
    }
    return [list $lines $full]
}

# A stand-in that the tree gave a leaf of its own leaves that leaf's
# buffer without a load once it is taken out; such buffers go too, and so
# on up the tree. Returns their count.
proc remove_stand_ins {block stand_ins} {
    foreach inst $stand_ins {
        odb::dbInst_destroy $inst
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![is_repeater $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" &&
                        [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                        odb::dbInst_destroy $inst
                        odb::dbNet_destroy $net
                        incr removed
                        set found 1
                    }
                    break
                }
            }
        }
    }
    return $removed
}
