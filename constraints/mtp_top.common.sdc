# ============================================================================
# mtp_top.common.sdc   top-level budgets and crossings for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Electrical limits and boundary
# ----------------------------------------------------------------------------

# The slew limit is the memory library's default, which every cell meets
# well inside its tables at the slow corner.
set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# The link receivers and serializers beside the core drive and load the
# ports like a 4x buffer, clocks and test pins included.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: candidate links, ttc, trigger output and readout
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

set link_inputs [get_ports {cand*_data* cand*_valid}]
set_input_delay {*}$core_edge -max 3.3 $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs

set ttc_inputs [get_ports {ttc_bc0 ttc_accept}]
set_input_delay {*}$core_edge -max 3.3 $ttc_inputs
set_input_delay {*}$core_edge -min 0.0 $ttc_inputs

set trigger_outputs [get_ports {trig_data* trig_valid trig_bcid*}]
set_output_delay {*}$core_edge -max 3.7 $trigger_outputs
set_output_delay {*}$core_edge -min 0.0 $trigger_outputs

set readout_outputs [get_ports {ro_data* ro_valid ro_bcid*}]
set_output_delay {*}$core_edge -max 4.2 $readout_outputs
set_output_delay {*}$core_edge -min 0.0 $readout_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port
# ----------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 11.0 $register_inputs
set_input_delay {*}$reg_edge -min  0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -max 11.0 $register_outputs
set_output_delay {*}$reg_edge -min  0.0 $register_outputs

# ----------------------------------------------------------------------------
# tck: test access port
# ----------------------------------------------------------------------------

set tck_edge [at_mean_arrival tck]

set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -max 10.0 $tap_inputs
set_input_delay {*}$tck_edge -min  0.0 $tap_inputs

# tdo is launched at the falling edge, so its path has half a period less
# the budget.
set_output_delay {*}$tck_edge -max 10.0 [get_ports tdo]
set_output_delay {*}$tck_edge -min  0.0 [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets and clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing touches core_clk, the fastest clock in each mode, and is
# bounded to one core period.
set crossing_bound $core_period

set reset_inputs [get_ports {core_rst_n reg_rst_n trst_n}]

# Each reset pin is asynchronous to all three clocks and feeds only its
# synchronizers, or with test_mode high its whole domain; bound that delay.
set_max_delay -ignore_clock_latency -from $reset_inputs $crossing_bound
# A reset pin has no clock edge to hold against.
set_false_path -hold -from $reset_inputs

# Synchronizer instances are named u_*_sync, and their first stage is the
# only register that samples another clock's signal or a reset pin. Only
# the D pins are named, so that scan shift paths keep their hold checks.
set sync_inputs [get_pins {*_sync.stage1*/D}]

# A synchronizer input is asynchronous to its register's clock; bound its
# delay so that it adds no more than one core cycle to the crossing.
set_max_delay -ignore_clock_latency -to $sync_inputs $crossing_bound
# The synchronizer input has no related launch edge to hold against.
set_false_path -hold -to $sync_inputs

# The bridge's request fields are reg_clk registers, held from before the
# request rises until its acknowledge falls, and the core takes them two
# synchronizer stages after the request.
set held_request [get_cells {u_bridge.access_we* u_bridge.access_addr* u_bridge.access_wdata*}]

# Held request fields reach the core within one core period, well before
# the synchronized request that qualifies them.
set_max_delay -ignore_clock_latency -from $held_request -to [get_clocks core_clk] $crossing_bound
# Held request fields are stable while the core samples them.
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# The register file holds its read data while its acknowledge is high, and
# the bridge loads it as the synchronized acknowledge is first seen.
set read_data_capture [get_pins {u_bridge.reg_rdata*/D}]

# Held read data reaches the bridge within one core period, well before
# the synchronized acknowledge that loads it.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $read_data_capture $crossing_bound
# Held read data is stable while the bridge loads it.
set_false_path -hold -from [get_clocks core_clk] -to $read_data_capture
