# ============================================================================
# handoff_sdc.tcl   worst slack of one level under its hand-off SDC
# ============================================================================

set check "handoff sdc"

proc cannot_run {text} {
    puts "$::check: cannot run: $text"
    exit 2
}

proc require_file {path} {
    if {![file exists $path]} {
        cannot_run "$path is missing"
    }
}

sta::set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
foreach lib $::env(LIB_FILES) {
    require_file $lib
    read_liberty $lib
}

# ------------------------------------------------------------------ netlist
require_file $::env(NETLIST)
read_verilog $::env(NETLIST)
if {![link_design $::env(DESIGN)]} {
    cannot_run "$::env(DESIGN) does not link"
}

# -------------------------------------------------------------- constraints
# The constraints go ahead of the parasitics, since a load set after them
# is timed wrongly.
require_file $::env(SDC_FILE)
read_sdc $::env(SDC_FILE)

# --------------------------------------------------------------- parasitics
# The hand-off SDC names pins with the netlist's divider, so the parasitics
# must use the same one.
set spef $::env(SPEF_FILE)
require_file $spef
set input [open $spef]
set divider ""
while {[gets $input line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *NAME_MAP* $line]} {
        break
    }
}
close $input
if {$divider ne "/"} {
    cannot_run "$spef has the divider '$divider', not '/'"
}
read_spef $spef

# A driver whose net has no load has no parasitics either, such as a
# sector output that the top leaves unused, so only loaded nets count. An
# unannotated port always counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+ } $annotation] != 2} {
    puts $annotation
    cannot_run "the parasitics report gave no count of unannotated drivers"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[string first / $name] < 0} {
        lappend unannotated $name
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
        cannot_run "the unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    puts $annotation
    cannot_run "[llength $unannotated] loaded nets have no parasitics, [lindex $unannotated 0] first"
}

# ---------------------------------------------------------------- analysis
# Sign-off counts recovery, removal and clock gating checks in its worst
# slack, and the timer leaves them out unless asked.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach figure {setup hold} {
    if {![string is double -strict [set $figure]]} {
        cannot_run "the worst $figure slack is '[set $figure]', so no path was timed"
    }
}

report_checks -path_delay max -digits 4 > $::env(REPORT)
report_checks -path_delay min -digits 4 >> $::env(REPORT)

puts [format "worst slack  setup %.6f ns  hold %.6f ns" $setup $hold]
