# ============================================================================
# mtp_sector_speed.common.sdc   speed grade sector budgets and limits
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Electrical limits and boundary
# ----------------------------------------------------------------------------

# The slew limit is the memory library's default, which every cell meets
# well inside its tables at the slow corner.
set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# Every port faces a buffer of the top's own logic.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the sector's registers and
# are derived from release 1.3's top floorplan, which the grade keeps, at
# 7.5606 ns less 0.25 ns of uncertainty. The top's wires keep release
# 1.3's lengths, so the inside of the sector gives up the 0.756 ns, except
# on the results, whose merge stage moves closer to the sector pins.
#
#   cand*       3.6 ns in   the top's 3.3 ns at its pins, plus about 0.3 ns
#                           for the top's port buffer and 20 um of wire;
#                           3.71 ns remain for the link input registers at
#                           the west edge
#   bx_first,   2.5 ns in   launched by top registers in the east column up
#   ctl_*,                  to 0.4 mm from the sector's east edge: about
#   bist_*,                 0.6 ns clock to output, 1.2 ns of buffered wire
#   core_rst_n              and 0.7 ns for skew between the two levels
#   res_*       5.3 ns out  the merge's first stage stands between the pins
#                           of its pair of sectors, about 0.35 mm from each,
#                           and compares ranks for about 4.4 ns after about
#                           0.5 ns of wire; 2.01 ns remain for the output
#                           registers at the sector's east edge
#   ctl_ack,    4.0 ns out  captured by top registers in the east column
#   ctl_rdata,              after the same wire; 3.31 ns remain inside
#   bist_fail,
#   stat_*
#
#   scan_in,    4.5 ns      outside shift mode, from the top's 2.5 ns at its
#   scan_out    each way    pins and up to 2 ns of wire to the sector; the
#                           chains start and end at the east edge, and 2.81
#                           ns remain inside
#               10 ns       in shift mode, the top's scan budget at 50 ns

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# West edge: candidate links
# The links come straight from the top's ports, and each sector clock pin
# is trimmed to within 0.15 ns of the sector's insertion, so the earliest
# data can reach these pins 0.2 ns before the mean arrival. The sector pads
# these paths itself in the west end, which keeps the top's port strip
# free for its spare cells.
set link_inputs [get_ports {cand0_data* cand0_valid cand1_data* cand1_valid}]
set_input_delay {*}$core_edge -max 3.6  $link_inputs
set_input_delay {*}$core_edge -min -0.2 $link_inputs

# East edge: crossing start, control, BIST and reset
set east_inputs [get_ports {bx_first ctl_req ctl_we ctl_addr* ctl_wdata* bist_en bist_op* bist_addr* bist_bg* core_rst_n}]
set_input_delay {*}$core_edge -max 2.5 $east_inputs
set_input_delay {*}$core_edge -min 0.0 $east_inputs

# East edge: results
set result_outputs [get_ports {res_valid res_word0* res_word1*}]
set_output_delay {*}$core_edge -max 5.3 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# East edge: control, BIST and discard events
set east_outputs [get_ports {ctl_ack ctl_rdata* bist_fail* stat_stale* stat_full*}]
set_output_delay {*}$core_edge -max 4.0 $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs
