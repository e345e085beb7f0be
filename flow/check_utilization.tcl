# ============================================================================
# check_utilization.tcl   sector utilization at synthesis and after routing
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source flow/settings/$::env(DESIGN).floorplan.tcl

proc verdict {failures} {
    if {$failures > 0} {
        puts "utilization check: FAIL ($failures)"
        exit 1
    }
    puts "utilization check: PASS"
}

# ------------------------------------------------------------------ limits
set stage $::env(STAGE)
switch -- $stage {
    synthesis {
        lassign $utilization_synthesis low high
        set within  [format "within %.1f to %.1f %%" $low $high]
        set outside [format "outside %.1f to %.1f %%" $low $high]
    }
    routed {
        set low     0.0
        set high    $utilization_ceiling
        set within  [format "under the ceiling of %.1f %%" $high]
        set outside [format "over the ceiling of %.1f %%" $high]
    }
    default {
        puts "FAIL utilization: unknown stage '$stage', expected synthesis or routed"
        verdict 1
    }
}

# ---------------------------------------------------------------- database
set def $::env(DEF_FILE)
if {[catch {read_def $def} message]} {
    puts "FAIL utilization: cannot read $def ($message)"
    verdict 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------- areas
# Fillers and decap cells are both of class CORE SPACER in the kit.
set cell_area  0.0
set cells      0
set macro_area 0.0
set banks      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            incr banks
        }
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

puts [format "core            %10.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "cells           %10.0f um2 in %d instances" $cell_area $cells]
puts [format "macros          %10.0f um2 with %d banks" $macro_area $banks]

# -------------------------------------------------------------------- rule
# A missing bank would lower the figure by 9 points and hide a grown
# netlist, so the count is checked before the figure.
set failures 0
if {$banks != 4} {
    puts "FAIL utilization: found $banks banks of $sram_master, expected 4"
    incr failures
}
if {$core_area <= 0.0} {
    puts "FAIL utilization: $def has no core rows"
    verdict [incr failures]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < $low || $utilization > $high} {
    puts [format "FAIL utilization: %s %.2f %% %s" $stage $utilization $outside]
    incr failures
} else {
    puts [format "pass utilization: %s %.2f %% %s" $stage $utilization $within]
}

verdict $failures
