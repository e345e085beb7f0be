# ============================================================================
# sector_groute_bad.tcl   global route under a clock it cannot meet
# ============================================================================

# The core clock is cut to 4 ns after the constraints are read, which no
# repair at global route can meet.
rename read_sdc full_read_sdc
proc read_sdc {args} {
    full_read_sdc {*}$args
    create_clock -name core_clk -period 4.0 [get_ports core_clk]
    set_propagated_clock [get_clocks core_clk]
}

source flow/global_route.tcl
