# ============================================================================
# eco_map.tcl   pin-to-net mapping of a metal-only change
# ============================================================================

# Reads INSTANCE PIN NET lines and moves each pin to its net. Only nets
# named with new_prefix may be created, so that a misspelt release net
# stops the stage. Returns the nets whose pins changed, old and new.
proc apply_mapping {path new_prefix} {
    set block [ord::get_db_block]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set touched [dict create]
    set moves 0
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 3} {
            error "eco map: $path:$number: expected instance, pin and net: $line"
        }
        lassign [regexp -all -inline {\S+} $line] inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco map: $path:$number: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco map: $path:$number: $inst_name has no pin $pin_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match $new_prefix* $net_name]} {
                error "eco map: $path:$number: no net $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq [$net getName]} {
            continue
        }

        # The spare stage marks its cells don't-touch, which the database
        # enforces on every connection change.
        $inst setDoNotTouch 0
        foreach changed [list $old $net] {
            if {$changed ne "NULL"} {
                $changed setDoNotTouch 0
            }
        }
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] 1
        incr moves
    }
    puts "eco map: $moves pins moved, [dict size $touched] nets touched"
    return [dict keys $touched]
}
