# ============================================================================
# top_clock_root.tcl   clock port that reaches a register's clock pin
# ============================================================================

# Walks back from a clock net through buffers, inverters and clock gates
# to the port that drives it, and returns "" where no port is found.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}
