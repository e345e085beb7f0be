# ============================================================================
# deep_clock_lead.tcl   memory lead, sector balance and slack at a corner
# ============================================================================

set corner $::env(CORNER)
foreach settings $::env(LEAD_SETTINGS) {
    source $settings
}

proc cannot_run {reason} {
    puts "clock lead: cannot run: $reason"
    exit 2
}

# ----------------------------------------------------------------- design
if {$corner ni {slow fast}} {
    cannot_run "corner '$corner' is neither slow nor fast"
}
foreach file [concat $::env(LIB_FILES) [list $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
    if {![file exists $file] || [file size $file] == 0} {
        cannot_run "$file is missing or empty"
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF_FILE)

# The constraints count port budgets from the built tree only when this is set.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# This OpenSTA build crashes on a pin's arrival before timing is updated.
if {![string is double -strict [sta::worst_slack -max]]} {
    cannot_run "no path was timed"
}

# --------------------------------------------------------------- figures
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc worst {check pins} {
    set paths [find_timing_paths -path_delay $check {*}$pins]
    if {$paths eq ""} {
        cannot_run "no $check path [lrange $pins 0 1]"
    }
    return [get_property [lindex $paths 0] slack]
}

set register_mean [mean_clock_arrival $clock_port]
if {$register_mean == 0.0} {
    cannot_run "no register of $clock_port has a clock arrival"
}

# A top has two readout buffers and four sectors, a sector four banks
# and no sector below it.
if {![info exists lead_macro_count]} {
    set lead_macro_count 2
}
if {![info exists lead_sector_count]} {
    set lead_sector_count 4
}
set buffers [lsort [lmap cell [get_cells -quiet -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
if {[llength $buffers] != $lead_macro_count} {
    cannot_run "[llength $buffers] $sram_master memories found, not $lead_macro_count"
}

# Pin groups of each buffer. Tied pins carry no path and are left out.
set groups {
    read    {-through A_DOUT*}
    address {-to {A_ADDR* A_BIST_ADDR*}}
    data    {-to {A_DIN* A_BIST_DIN*}}
    enables {-to {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}}
}

# ---------------------------------------------------------------- report
if {$lead_sector_count > 0} {
    puts [format "clock lead at %s: mean register arrival %.3f ns; asked at slow: buffers %.2f +/- %.2f ns, sectors %.2f +/- %.2f ns ahead" \
        $corner $register_mean $sram_clock_lead $sram_clock_tolerance $sector_clock_offset $sector_clock_tolerance]
} else {
    puts [format "clock lead at %s: mean register arrival %.3f ns; asked at slow: memories %.2f +/- %.2f ns ahead" \
        $corner $register_mean $sram_clock_lead $sram_clock_tolerance]
}
puts [format "%-18s %-10s %8s %8s" instance pin arrival ahead]
set failures {}
foreach buffer $buffers {
    foreach name $sram_clock_pins {
        set lead [expr {$register_mean - [arrival [get_pins $buffer/$name]]}]
        puts [format "%-18s %-10s %8.3f %8.3f" $buffer $name [arrival [get_pins $buffer/$name]] $lead]
        if {$corner eq "slow" && abs($lead - $sram_clock_lead) > $sram_clock_tolerance} {
            lappend failures [format "%s/%s leads by %.3f ns, outside %.2f +/- %.2f ns" \
                $buffer $name $lead $sram_clock_lead $sram_clock_tolerance]
        }
    }
}

# Read registers at the pins: each output pin drives one register's data
# pin and nothing else. Where the settings allow a repair buffer between,
# the pins are counted and the read path's slack alone is judged.
if {![info exists lead_read_alone]} {
    set lead_read_alone 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set read_pins 0
foreach buffer $buffers {
    foreach pin [get_pins $buffer/A_DOUT*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            lappend failures "[get_full_name $pin] is not connected"
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1 || ![dict exists $data_pins [get_full_name [lindex $loads 0]]]} {
            if {$lead_read_alone} {
                lappend failures [format "%s drives %s, not one read register" [get_full_name $pin] \
                    [join [lmap load $loads {get_full_name $load}] ", "]]
            }
            continue
        }
        incr read_pins
    }
}
puts "read registers: $read_pins output pins drive a register's data pin alone"

set sectors {}
if {$lead_sector_count > 0} {
    set sectors [lsort [lmap cell [get_cells -quiet -filter "ref_name == $sector_master" *] {get_full_name $cell}]]
    if {[llength $sectors] != $lead_sector_count} {
        cannot_run "[llength $sectors] $sector_master instances found, not $lead_sector_count"
    }
}
foreach sector $sectors {
    set offset [expr {$register_mean - [arrival [get_pins $sector/$clock_port]]}]
    puts [format "%-18s %-10s %8.3f %8.3f" $sector $clock_port [arrival [get_pins $sector/$clock_port]] $offset]
    if {$corner eq "slow" && abs($offset - $sector_clock_offset) > $sector_clock_tolerance} {
        lappend failures [format "%s/%s is %.3f ns before the mean arrival, outside %.2f +/- %.2f ns" \
            $sector $clock_port $offset $sector_clock_offset $sector_clock_tolerance]
    }
}

puts [format "%-18s %-10s %8s %8s" buffer paths setup hold]
foreach buffer $buffers {
    dict for {group selection} $groups {
        lassign $selection option patterns
        set pins [get_pins [lmap pattern $patterns {string cat $buffer/ $pattern}]]
        set setup [worst max [list $option $pins]]
        set hold  [worst min [list $option $pins]]
        puts [format "%-18s %-10s %+8.3f %+8.3f" $buffer $group $setup $hold]
        foreach check {setup hold} {
            if {[set $check] < 0.0} {
                lappend failures [format "%s %s %s slack %.3f ns" $buffer $group $check [set $check]]
            }
        }
    }
}

foreach failure $failures {
    puts "clock lead: $failure"
}
if {[llength $failures] > 0} {
    puts "clock lead: FAIL at $corner, [llength $failures] problems"
    exit 1
}
puts "clock lead: PASS at $corner"
