# ============================================================================
# mtp_top_speed.func.sdc   speed grade top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 7.5606
set reg_period  25.0
set tck_period  50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional use, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional use, so resets pass their synchronizers
# and the memories run on their own enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/mtp_top.common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan flops time their scan inputs whatever scan_en holds, so the
# scan ports keep a budget in this mode too. Up to 2 ns of wire lie
# between these pins and a sector, which keeps 2.81 ns inside.
# Chains 0 to 18 shift core_clk flops and chain 19 the top's reg_clk
# flops, so each port is timed on the clock of its own chain.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set reg_scan_inputs   [get_ports {scan_in[19]}]
set reg_scan_outputs  [get_ports {scan_out[19]}]
set_input_delay  {*}$core_edge -max 2.5 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2.5 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay  {*}$reg_edge  -max 2.5 $reg_scan_inputs
set_input_delay  {*}$reg_edge  -min 0.0 $reg_scan_inputs
set_output_delay {*}$reg_edge  -max 2.5 $reg_scan_outputs
set_output_delay {*}$reg_edge  -min 0.0 $reg_scan_outputs
