# ============================================================================
# rev2_clock_gates.tcl   clock gates copied to their register clusters
# ============================================================================

source $::env(VIEWS_TCL)
source $::env(REV2_SETTINGS)
source flow/rev2_stage_report.tcl
read_db $::env(INPUT_DB)
flow_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
set_dont_use $dont_use

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------- clusters
# Registers of one gate are cut in two across the longer side of their
# box until each part holds at most gate_cluster_size of them and spans at
# most gate_cluster_span (um, half perimeter). Parts are kept at whole
# multiples of the cluster size, so only the last one runs short.
proc span {members} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    return [expr {[um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] +
                  [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}

proc clusters {members} {
    set count [llength $members]
    if {$count <= $::gate_cluster_size && ($count == 1 || [span $members] <= $::gate_cluster_span)} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $members]]
    set parts [expr {int(ceil($count / double($::gate_cluster_size)))}]
    if {$parts > 1} {
        set first [expr {min($count - 1, $::gate_cluster_size * int(ceil($parts / 2.0)))}]
    } else {
        set first [expr {int(ceil($count / 2.0))}]
    }
    return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]]] \
                   [clusters [lrange $sorted $first end]]]
}

proc centre {members} {
    set x 0
    set y 0
    foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# ------------------------------------------------------------------ copies
# The first cluster keeps the gate and its net. Every other cluster takes
# a copy named after the gate, on the gate's own CLK, GATE and SCE nets,
# with a net of its own to its registers.
set gate_report {}
set copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_master} {
        continue
    }
    set name [$gate getName]
    set output [$gate findITerm $gate_output]
    set gated [$output getNet]
    if {$gated eq "NULL"} {
        error "clock gate $name drives no net"
    }
    set members {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend members [list $iterm $x $y]
        }
    }
    if {[llength $members] == 0 || [llength [$gated getBTerms]] > 0} {
        error "clock gate $name drives [llength $members] cell pins and [llength [$gated getBTerms]] ports"
    }
    lassign [$gate getLocation] start_x start_y

    set parts [clusters $members]
    set parts [lsort -command {apply {{a b} {
        lassign [centre $a] ax ay
        lassign [centre $b] bx by
        expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
    }}} $parts]

    set index 0
    foreach part $parts {
        if {$index == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
            set net  [odb::dbNet_create $block ${name}_clone${index}_gclk]
            $net setSigType CLOCK
            foreach pin $gate_inputs {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$inst findITerm $gate_output] connect $net
            foreach member $part {
                [lindex $member 0] connect $net
            }
            incr copies
        }
        lassign [centre $part] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend gate_report [list [$inst getName] [llength $part] [format %.1f [span $part]] \
            [format %.1f [um $x]] [format %.1f [um $y]]]
        incr index
    }
    lassign [$gate getLocation] x y
    puts [format "clock gate %s: %d registers in %d clusters, moved %.1f um" $name [llength $members] \
        [llength $parts] [um [expr {abs($x - $start_x) + abs($y - $start_y)}]]]
}
if {[llength $gate_report] == 0} {
    error "no clock gate $gate_master found"
}
puts "clock gates: [expr {[llength $gate_report] - $copies}] gates, $copies copies"

# ------------------------------------------------------------------ repair
# The copies load their enable and scan enable nets further, which the
# design repair buffers again; scan_en is held by case analysis here.
global_connect
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------- report
# Output slew of each gate on its registers alone, with an ideal clock at
# its input; the tree then puts a buffer behind every gate that needs one.
estimate_parasitics -placement
set report [open $::env(OUT_DIR)/4_gates.rpt w]
puts $report [format "%-64s %5s %8s %9s %9s %9s" gate loads "span um" "x um" "y um" "slew ns"]
set worst_slew 0.0
foreach entry $gate_report {
    lassign $entry name loads spread
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set slew [get_property [get_pins $name/$gate_output] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $report [format "%-64s %5d %8s %9.1f %9.1f %9.3f" $name $loads $spread [um $x] [um $y] $slew]
}
puts $report [format "gates %d, copies %d, worst output slew %.3f ns at slow, estimated" \
    [expr {[llength $gate_report] - $copies}] $copies $worst_slew]
close $report

# ------------------------------------------------------------------ write
write_db      $::env(OUT_DIR)/4_gates.odb
write_def     $::env(OUT_DIR)/4_gates.def
write_verilog $::env(OUT_DIR)/4_gates.v

# The sector's equivalence check compares the functional logic only, so
# its copy of the netlist drops the scan outputs, as its reference does.
if {[info exists scan_out_ports]} {
    foreach port $scan_out_ports {
        odb::dbBTerm_destroy [$block findBTerm $port]
    }
    write_verilog $::env(OUT_DIR)/4_gates_equiv.v
}
