# ============================================================================
# eco2_paths.tcl   change 2's new paths, one mode and corner
# ============================================================================

foreach path [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SDC_FILE) $::env(SPEF_FILE)] {
    if {![file exists $path]} {
        puts "eco2 paths: cannot run: $path is missing"
        exit 2
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mtp_sector
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set mode   $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]

# ------------------------------------------------------------------ paths
# Each new path by its end and the cell it passes
set paths {
    veto_lane0      {-through spare_g09_aoi0/Y -to g_lane\[0\].u_addr_gen.stage_a_valid$_SDFF_PP0_/D}
    veto_lane1      {-through spare_g10_aoi0/Y -to g_lane\[1\].u_addr_gen.stage_a_valid$_SDFF_PP0_/D}
    veto_bit        {-from spare_g12_flop0/CLK -through spare_g11_clkbuf0/X}
    empty_lane0     {-through spare_g03_clkbuf0/X}
    empty_lane1     {-through spare_g02_clkbuf0/X}
    read_back       {-through spare_g12_buf0/X -to u_control_port.ctl_rdata\[2\]$_DFF_P_/D}
    write           {-through spare_g12_aoi220/B2 -to spare_g12_flop0/D}
    hold_enable     {-through spare_g12_aoi220/A1 -to spare_g12_flop0/D}
    reset           {-through spare_g12_nor0/B -to spare_g12_flop0/D}
    scan_in         {-to spare_g12_flop0/SCD}
    scan_out        {-from spare_g12_flop0/CLK -to u_control_port.full_counter\[1\]\[11\]$_DFFE_PP_/SCD}
}

proc slack_of {arguments delay} {
    set found [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if {[llength $found] == 0} {
        return "-"
    }
    return [format %.3f [get_property [lindex $found 0] slack]]
}

puts $report [format "%-14s %-6s %-18s %8s %8s" path mode corner setup hold]
foreach {name arguments} $paths {
    puts $report [format "%-14s %-6s %-18s %8s %8s" $name $mode $corner \
        [slack_of $arguments max] [slack_of $arguments min]]
}

# ------------------------------------------------------------ clock arrival
# The EMPTY_VETO flop's clock against the two chain neighbours and the
# stage A valid registers that its bit reaches
puts $report ""
foreach pin {spare_g12_flop0/CLK u_control_port.full_counter\[1\]\[13\]$_DFFE_PP_/CLK
             u_control_port.full_counter\[1\]\[11\]$_DFFE_PP_/CLK g_lane\[0\].u_addr_gen.stage_a_valid$_SDFF_PP0_/CLK
             g_lane\[1\].u_addr_gen.stage_a_valid$_SDFF_PP0_/CLK} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts $report [format "clock %-52s %6s %-18s %8.3f ns" $pin $mode $corner $arrival]
}

# -------------------------------------------------------------------- slew
# Every net of the mapping, with the worst slew on its pins
puts $report ""
set file [open $::env(MAPPING)]
set nets {}
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 3 && [string index [lindex $words 0] 0] ne "#"} {
        set net [lindex $words 2]
        if {$net ni $nets && ![string match spare_g*_tie* $net]} {
            lappend nets $net
        }
    }
}
close $file
foreach net $nets {
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    puts $report [format "slew %-44s %6s %-18s %8.3f ns" $net $mode $corner $slew]
}
close $report
