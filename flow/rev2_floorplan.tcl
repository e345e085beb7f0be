# ============================================================================
# rev2_floorplan.tcl   release 1.3's floorplan with release 1.3's pins
# ============================================================================

# The pin placer follows the netlist's connections, so a new synthesis
# moves the pins. Each signal pin is taken from release 1.3's final DEF
# instead, on the outline, banks and keep-outs that the level's own
# floorplan stage draws.
source $::env(BASE_STAGE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -------------------------------------------------------------- old pins
proc read_pins {path} {
    set file [open $path]
    set pins [dict create]
    set inside 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp {^PINS \d+ ;} $line]
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> found rest]} {
            set name [string map {\\ {}} $found]
            dict set pins $name [dict create use [expr {[regexp {USE (POWER|GROUND)} $rest] ? "supply" : "signal"}] \
                rects {} place {}]
        } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            dict with pins $name {
                lappend rects [list $layer $x0 $y0 $x1 $y1]
            }
        } elseif {[regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            if {$orient ne "N"} {
                error "floorplan: pin $name of $path is turned $orient"
            }
            dict with pins $name {
                set place [list $status $x $y]
            }
        } elseif {[regexp {^\s*\+ PORT} $line] && [llength [dict get $pins $name rects]] > 0} {
            dict set pins $name use several
        }
    }
    close $file
    if {[dict size $pins] == 0} {
        error "floorplan: no pin read from $path"
    }
    return $pins
}

set old_pins [read_pins $::env(PIN_DEF)]

# ------------------------------------------------------------- copy pins
set names {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lappend names $name
    if {![dict exists $old_pins $name]} {
        error "floorplan: port $name is not a pin of $::env(PIN_DEF)"
    }
    set pin [dict get $old_pins $name]
    if {[dict get $pin use] ne "signal" || [llength [dict get $pin rects]] != 1 || [dict get $pin place] eq ""} {
        error "floorplan: pin $name of $::env(PIN_DEF) is not one placed shape"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign [lindex [dict get $pin rects] 0] layer x0 y0 x1 y1
    lassign [dict get $pin place] status x y
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
}
dict for {name pin} $old_pins {
    if {[dict get $pin use] eq "signal" && $name ni $names} {
        error "floorplan: pin $name of $::env(PIN_DEF) is no port of the netlist"
    }
}
puts "floorplan: [llength $names] pins placed as in $::env(PIN_DEF)"

# ------------------------------------------------------------------ write
write_db  $::env(OUT_DIR)/1_floorplan.odb
write_def $::env(OUT_DIR)/1_floorplan.def
