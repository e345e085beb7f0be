# ============================================================================
# top_final.tcl   filler cells, final database, netlist and parasitics
# ============================================================================

source flow/top_views.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set out   $::env(OUT_DIR)

# -------------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------ final views
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

set_extraction_rules_file $extraction_rules
extract_parasitics
write_spef $out/final.spef

# ---------------------------------------------------------- final summary
extract_parasitics -for_timing
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] in $fill_cells} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set metrics [open $out/final_metrics.txt w]
foreach scene {slow fast} {
    puts $metrics [format "setup_wns_%-4s_ns  %.3f" $scene [sta::worst_slack -max -scene $scene]]
    puts $metrics [format "setup_tns_%-4s_ns  %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $metrics [format "hold_wns_%-4s_ns   %.3f" $scene [sta::worst_slack -min -scene $scene]]
}
puts $metrics [format "cells              %d" $cells]
puts $metrics [format "cell_area_um2      %.0f" $cell_area]
close $metrics

set report $out/final_timing.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout}  >  $report
report_checks -path_delay min -scene fast                           >> $report
report_clock_latency                                                >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
