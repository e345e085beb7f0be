# ============================================================================
# timing.tcl   slow-corner timing of a placed or later stage
# ============================================================================

source flow/views.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set block  [ord::get_db_block]
set stage  $::env(STAGE)
set report $::env(OUT_DIR)/${stage}_timing.rpt

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock  -layer $clock_wire_layer
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind [expr {1.0 - $derate}]
    set_timing_derate -late  $kind [expr {1.0 + $derate}]
}
estimate_parasitics -placement

# ---------------------------------------------------------------- summary
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set metrics [open $::env(OUT_DIR)/${stage}_metrics.txt w]
puts $metrics [format "setup_wns_ns   %.3f" $setup_wns]
puts $metrics [format "setup_tns_ns   %.3f" $setup_tns]
puts $metrics [format "hold_wns_ns    %.3f" $hold_wns]
puts $metrics [format "cells          %d" $cells]
puts $metrics [format "cell_area_um2  %.0f" $cell_area]
close $metrics

# ------------------------------------------------------------- worst paths
report_worst_slack -max                                          >  $report
report_tns                                                       >> $report
report_worst_slack -min                                          >> $report
report_checks -path_delay max -group_path_count $report_path_count -format end >> $report
report_checks -path_delay max -fields {slew cap fanout}          >> $report
report_checks -path_delay min                                    >> $report

# --------------------------------------------------------------- bank read
# From each bank's clock through A_DOUT to the read register, the flops
# whose D pins A_DOUT reaches through buffers alone.
set banks [get_cells * -filter "ref_name == $sram_master"]
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]

set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set read_pins {}
set nets [get_nets -of_objects $bank_outputs]
while {[llength $nets] > 0} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $data_pins [get_full_name $load]]} {
            lappend read_pins $load
        } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set nets $next
}
if {[llength $read_pins] == 0} {
    error "no read register found at the banks' outputs"
}
foreach bank $banks {
    report_checks -path_delay max -through [get_pins -of_objects $bank -filter "direction == output"] \
        -to $read_pins -fields {slew cap fanout} >> $report
}

# ------------------------------------------------------------------- grant
# Queue head through the arbiter to each bank's address and enables.
foreach bank $banks {
    set grant_pins {}
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
        if {[regexp {^A_(ADDR|MEN|WEN|REN)} [get_property $pin lib_pin_name]]} {
            lappend grant_pins $pin
        }
    }
    report_checks -path_delay max -to $grant_pins -fields {slew cap fanout} >> $report
}
