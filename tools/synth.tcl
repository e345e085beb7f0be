# ============================================================================
# synth.tcl   gatesyn synthesis of one level
# ============================================================================

set top     $::env(DESIGN)
set out_dir $::env(OUT_DIR)

# ---------------------------------------------------------------- libraries
# The first Liberty sets the units, so the SRAM comes last.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
set_thread_count $::env(THREADS)

# --------------------------------------------------------------- registers
# Every register of the RTL keeps its own flop, so that sign-off's RTL
# check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------ sources
set rtl_options [list -top $top]
foreach module $::env(BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Scan flops are swapped in after the floorplan. The clock-gate cells stay
# usable because the RTL instantiates sg13g2_slgcp_1 behind mtp_clock_gate.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# The constraints source sign-off's helper for port budgets.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ---------------------------------------------------------------- synthesis
synthesize -stages $out_dir/stages

report_results              > $out_dir/synth_results.rpt
report_estimate             > $out_dir/synth_estimate.rpt
report_cell_usage           > $out_dir/synth_cells.rpt
report_design_area         >> $out_dir/synth_cells.rpt
write_netlist $out_dir/synth.v
