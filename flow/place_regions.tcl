# ============================================================================
# place_regions.tcl   placement regions and registers at macro pins
# ============================================================================

proc region_member {name members} {
    foreach member $members {
        if {[llength $member] == 3} {
            lassign $member base low high
            set prefix "$base\["
            if {[string first $prefix $name] == 0 &&
                [scan [string range $name [string length $prefix] end] %d bit] == 1 &&
                $bit >= $low && $bit <= $high} {
                return 1
            }
        } elseif {[string match $member $name]} {
            return 1
        }
    }
    return 0
}

# Each region holds the registers that its settings name, by pattern or by
# a range of one register's bits, and the placer keeps them in its box.
# Other cells may stand in a region too, so the logic between its
# registers is placed beside them.
proc place_regions {block regions report_file} {
    set dbu [$block getDbUnitsPerMicron]
    set report [open $report_file w]
    foreach {name box members} $regions {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set count 0
        foreach inst [$block getInsts] {
            if {[region_member [string map {\\ {}} [$inst getName]] $members]} {
                $group addInst $inst
                incr count
            }
        }
        if {$count == 0} {
            error "region $name holds no register"
        }
        puts $report [format "%-12s %8.2f %8.2f %8.2f %8.2f %5d registers" $name $x0 $y0 $x1 $y1 $count]
    }
    close $report
}

# A register that samples a macro output stands on the row next to that
# pin, bits alternating between the two nearest rows, and keeps its place
# through global placement until it is released.
proc anchor_pin_registers {block pin_registers halo} {
    set dbu        [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set anchored {}
    foreach {base low macro pin} $pin_registers {
        set macro_inst [$block findInst $macro]
        if {$macro_inst eq "NULL"} {
            error "pin registers: no macro $macro"
        }
        set macro_box [$macro_inst getBBox]
        set bit 0
        while 1 {
            set iterm [$macro_inst findITerm "$pin\[$bit\]"]
            if {$iterm eq "NULL"} {
                break
            }
            set register [$block findInst "$base\\\[[expr {$low + $bit}]\\\]\$_DFF_P_"]
            if {$register eq "NULL"} {
                error "pin registers: no register $base\[[expr {$low + $bit}]\] for $macro/$pin\[$bit\]"
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set width [[$register getMaster] getWidth]
            set x [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
            set rows {}
            foreach row [$block getRows] {
                set y [[$row getBBox] yMin]
                if {$pin_y <= [$macro_box yMin] + $dbu} {
                    set wanted [expr {$y + $row_height <= [$macro_box yMin] - $halo * $dbu}]
                } else {
                    set wanted [expr {$y >= [$macro_box yMax] + $halo * $dbu}]
                }
                if {$wanted && ![dict exists $rows $y]} {
                    dict set rows $y [list $y [$row getOrient] [expr {abs($y - $pin_y)}]]
                }
            }
            if {[dict size $rows] < 2} {
                error "pin registers: no rows beside $macro/$pin\[$bit\]"
            }
            lassign [lindex [lsort -integer -index 2 [dict values $rows]] [expr {$bit % 2}]] y orient
            $register setOrient $orient
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend anchored $register
            incr bit
        }
        if {$bit == 0} {
            error "pin registers: $macro has no pin $pin\[0\]"
        }
    }
    puts "pin registers: [llength $anchored] registers beside their macro pins"
    return $anchored
}
