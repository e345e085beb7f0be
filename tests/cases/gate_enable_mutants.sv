// ============================================================================
// gate_enable_mutants.sv   bench with one chosen clock gate enable stuck
// ============================================================================

// +mutant_gate=NAME +mutant_value=0|1 holds that gate's enable at the value
// from time 0. NAME is a gate of the Lenana-MTP Specification, section 14.2, as the monitors name it,
// a sector's gate in u_sector0 only. Without +mutant_gate nothing is forced.
module gate_enable_mutants;

    string gate;
    string value_text;
    logic  value;

    initial begin
        if ($value$plusargs("mutant_gate=%s", gate)) begin

            // Stuck value
            if (!$value$plusargs("mutant_value=%s", value_text))
                $fatal(1, "gate_enable_mutants: +mutant_gate=%s needs +mutant_value=0 or 1", gate);
            else if (value_text == "0")
                value = 1'b0;
            else if (value_text == "1")
                value = 1'b1;
            else
                $fatal(1, "gate_enable_mutants: +mutant_value=%s is neither 0 nor 1", value_text);

            // Sector 0's gates, then the top's
            case (gate)
                "u_sector0.u_sorter.g_set[0].u_data_gate":
                    force dut.u_sector0.u_sorter.g_set[0].u_data_gate.enable = value;
                "u_sector0.u_sorter.g_set[1].u_data_gate":
                    force dut.u_sector0.u_sorter.g_set[1].u_data_gate.enable = value;
                "u_sector0.u_sorter.g_set[2].u_data_gate":
                    force dut.u_sector0.u_sorter.g_set[2].u_data_gate.enable = value;
                "u_sector0.u_sorter.g_set[3].u_data_gate":
                    force dut.u_sector0.u_sorter.g_set[3].u_data_gate.enable = value;
                "u_sector0.u_sorter.u_result_gate":
                    force dut.u_sector0.u_sorter.u_result_gate.enable = value;
                "u_sector0.u_link_input.u_crossing_gate":
                    force dut.u_sector0.u_link_input.u_crossing_gate.enable = value;
                "u_sector0.g_lane[0].u_queue.u_pointer_gate":
                    force dut.u_sector0.g_lane[0].u_queue.u_pointer_gate.enable = value;
                "u_sector0.g_lane[1].u_queue.u_pointer_gate":
                    force dut.u_sector0.g_lane[1].u_queue.u_pointer_gate.enable = value;
                "u_sector0.u_control_port.u_lane_enable_gate":
                    force dut.u_sector0.u_control_port.u_lane_enable_gate.enable = value;
                "u_sector0.u_control_port.g_counter[0].u_stale_gate":
                    force dut.u_sector0.u_control_port.g_counter[0].u_stale_gate.enable = value;
                "u_sector0.u_control_port.g_counter[1].u_stale_gate":
                    force dut.u_sector0.u_control_port.g_counter[1].u_stale_gate.enable = value;
                "u_sector0.u_control_port.g_counter[0].u_full_gate":
                    force dut.u_sector0.u_control_port.g_counter[0].u_full_gate.enable = value;
                "u_sector0.u_control_port.g_counter[1].u_full_gate":
                    force dut.u_sector0.u_control_port.g_counter[1].u_full_gate.enable = value;
                "u_sector0.u_bist_collar.u_fail_gate":
                    force dut.u_sector0.u_bist_collar.u_fail_gate.enable = value;
                "u_crossing.u_crossing_gate":
                    force dut.u_crossing.u_crossing_gate.enable = value;
                "u_crossing.u_close_gate":
                    force dut.u_crossing.u_close_gate.enable = value;
                "u_readout.u_pointer_gate":
                    force dut.u_readout.u_pointer_gate.enable = value;
                "u_readout.u_fill_gate":
                    force dut.u_readout.u_fill_gate.enable = value;
                "u_readout.u_bcid_gate":
                    force dut.u_readout.u_bcid_gate.enable = value;
                "u_readout.u_fail_gate":
                    force dut.u_readout.u_fail_gate.enable = value;
                "u_reg_file.u_sequence_gate":
                    force dut.u_reg_file.u_sequence_gate.enable = value;
                "u_reg_file.u_rdata_gate":
                    force dut.u_reg_file.u_rdata_gate.enable = value;
                "u_reg_file.u_latency_gate":
                    force dut.u_reg_file.u_latency_gate.enable = value;
                "u_reg_file.u_discard_gate":
                    force dut.u_reg_file.u_discard_gate.enable = value;
                "u_reg_file.u_overrun_gate":
                    force dut.u_reg_file.u_overrun_gate.enable = value;
                "u_mbist.u_sequence_gate":
                    force dut.u_mbist.u_sequence_gate.enable = value;
                "u_mbist.u_status_gate":
                    force dut.u_mbist.u_status_gate.enable = value;
                "u_bridge.u_core_gate":
                    force dut.u_bridge.u_core_gate.enable = value;
                "u_tap.u_dr_gate":
                    force dut.u_tap.u_dr_gate.enable = value;
                "u_tap.u_ir_gate":
                    force dut.u_tap.u_ir_gate.enable = value;
                default:
                    $fatal(1, "gate_enable_mutants: unknown gate %s", gate);
            endcase
            $display("gate_enable_mutants: %s enable stuck at %b", gate, value);
        end
        else if ($value$plusargs("mutant_value=%s", value_text))
            $fatal(1, "gate_enable_mutants: +mutant_value=%s without +mutant_gate", value_text);
    end

endmodule

bind mtp_tb gate_enable_mutants u_gate_enable_mutants ();
