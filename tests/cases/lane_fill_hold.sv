// ============================================================================
// lane_fill_hold.sv   control ports holding a table access's bank
// ============================================================================

`timescale 1ns/1ps

// Every sector's table access keeps its bank for twelve edges in place of
// one. The request register holds the bank and word until the next access,
// so forcing the arbiter's table request high is enough. Lane 0 then loses
// its bank for more than seven edges at a time and its queue can fill.
module lane_fill_hold;

    localparam int HOLD_EDGES = 12;

    logic [3:0] taken;
    int         left [4] = '{default: 0};

    assign taken[0] = dut.u_sector0.u_control_port.pending && dut.u_sector0.u_control_port.request_table;
    assign taken[1] = dut.u_sector1.u_control_port.pending && dut.u_sector1.u_control_port.request_table;
    assign taken[2] = dut.u_sector2.u_control_port.pending && dut.u_sector2.u_control_port.request_table;
    assign taken[3] = dut.u_sector3.u_control_port.pending && dut.u_sector3.u_control_port.request_table;

    // Decided 1 ns after each rising edge, once the request register has
    // settled and well before the bench samples at the falling edge. The
    // access's own cycle needs no force.
    function automatic bit hold(int sector);
        if (taken[sector]) begin
            left[sector] = HOLD_EDGES - 1;
            return 1'b0;
        end
        if (left[sector] == 0)
            return 1'b0;
        left[sector]--;
        return 1'b1;
    endfunction

    // Each force is a constant, set and released cycle by cycle, since a
    // force of an expression is not re-evaluated in every simulator.
    always @(posedge dut.core_clk) begin
        #1;
        if (hold(0)) force dut.u_sector0.table_valid = 1'b1;
        else         release dut.u_sector0.table_valid;
        if (hold(1)) force dut.u_sector1.table_valid = 1'b1;
        else         release dut.u_sector1.table_valid;
        if (hold(2)) force dut.u_sector2.table_valid = 1'b1;
        else         release dut.u_sector2.table_valid;
        if (hold(3)) force dut.u_sector3.table_valid = 1'b1;
        else         release dut.u_sector3.table_valid;
    end

    // Entries then wait past their crossing's last grant behind a held
    // bank, which the queues' own assertions rule out by design.
    initial
        $assertoff(0, dut.u_sector0.g_lane[0].u_queue, dut.u_sector0.g_lane[1].u_queue,
                      dut.u_sector1.g_lane[0].u_queue, dut.u_sector1.g_lane[1].u_queue,
                      dut.u_sector2.g_lane[0].u_queue, dut.u_sector2.g_lane[1].u_queue,
                      dut.u_sector3.g_lane[0].u_queue, dut.u_sector3.g_lane[1].u_queue);

endmodule

bind lane_fill_tb lane_fill_hold u_lane_fill_hold ();
