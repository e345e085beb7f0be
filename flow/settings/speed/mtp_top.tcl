# ============================================================================
# mtp_top.tcl   release 4.0 top reports, guard and read pins
# ============================================================================

set flow_free_ports       $held_ports
set case_ports            $held_ports
set gate_master           sg13g2_slgcp_1

# Output pins of the readout buffers, whose read register is placed at
# each pin
set read_pins             A_DOUT*
