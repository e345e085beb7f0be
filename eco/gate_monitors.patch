diff -ruN a/tb/mtp_tb.sv b/tb/mtp_tb.sv
--- a/tb/mtp_tb.sv
+++ b/tb/mtp_tb.sv
@@ -3611,6 +3611,269 @@
     endtask
 
     // ========================================================================
+    // Clock gate monitors
+    // ========================================================================
+
+    // Each monitor compares a gate's enable port with the events that may
+    // change the gate's registers, taken from the design's own signals. The
+    // test pin is never looked at, so the checks hold in scan shift too.
+    localparam int TOP_CORE_GATES = 14;
+    localparam int TOP_GATES      = 16;
+    localparam int SECTOR_GATES   = 14;
+
+    localparam logic [1:0] ACCESS_IDLE      = 2'd0;
+    localparam logic [1:0] ACCESS_EXECUTE   = 2'd1;
+    localparam logic [1:0] ACCESS_SECTOR    = 2'd2;
+    localparam logic [1:0] MBIST_IDLE       = 2'd0;
+    localparam logic [1:0] MBIST_DRAIN      = 2'd3;
+    localparam logic [2:0] MBIST_LAST_DRAIN = 3'd7;
+
+    // Gate names
+    function automatic string sector_gate_name(int gate);
+        case (gate)
+            0, 1, 2, 3: return $sformatf("u_sorter.g_set[%0d].u_data_gate", gate);
+            4:          return "u_sorter.u_result_gate";
+            5:          return "u_link_input.u_crossing_gate";
+            6, 7:       return $sformatf("g_lane[%0d].u_queue.u_pointer_gate", gate - 6);
+            8:          return "u_control_port.u_lane_enable_gate";
+            9, 10:      return $sformatf("u_control_port.g_counter[%0d].u_stale_gate", gate - 9);
+            11, 12:     return $sformatf("u_control_port.g_counter[%0d].u_full_gate", gate - 11);
+            default:    return "u_bist_collar.u_fail_gate";
+        endcase
+    endfunction
+
+    function automatic string top_gate_name(int gate);
+        case (gate)
+            0:       return "u_crossing.u_crossing_gate";
+            1:       return "u_crossing.u_close_gate";
+            2:       return "u_readout.u_pointer_gate";
+            3:       return "u_readout.u_fill_gate";
+            4:       return "u_readout.u_bcid_gate";
+            5:       return "u_readout.u_fail_gate";
+            6:       return "u_reg_file.u_sequence_gate";
+            7:       return "u_reg_file.u_rdata_gate";
+            8:       return "u_reg_file.u_latency_gate";
+            9:       return "u_reg_file.u_discard_gate";
+            10:      return "u_reg_file.u_overrun_gate";
+            11:      return "u_mbist.u_sequence_gate";
+            12:      return "u_mbist.u_status_gate";
+            13:      return "u_bridge.u_core_gate";
+            14:      return "u_tap.u_dr_gate";
+            default: return "u_tap.u_ir_gate";
+        endcase
+    endfunction
+
+    // Sector gates
+    bind mtp_sector mtp_sector_gate_view u_gate_view (
+        .rst_n          (rst_n),
+        .ins0_valid     (u_sorter.ins0_valid),
+        .ins0_tag       (u_sorter.ins0_tag),
+        .ins1_valid     (u_sorter.ins1_valid),
+        .ins1_tag       (u_sorter.ins1_tag),
+        .close          (u_sorter.close),
+        .close_tag      (u_sorter.close_tag),
+        .best_valid     (u_sorter.best_valid),
+        .second_valid   (u_sorter.second_valid),
+        .bx_first       (u_link_input.bx_first),
+        .queue_store    ({g_lane[1].u_queue.store, g_lane[0].u_queue.store}),
+        .queue_drained  ({g_lane[1].u_queue.drained, g_lane[0].u_queue.drained}),
+        .register_write (u_control_port.register_write),
+        .register_index (u_control_port.register_index),
+        .stale_count    (u_control_port.stale_count),
+        .full_event     (u_control_port.full_event),
+        .bist_clear     (u_bist_collar.clear_stage[1]),
+        .bist_read      (u_bist_collar.read_stage[1]),
+        .gate_enable    ({u_bist_collar.u_fail_gate.enable,
+                          u_control_port.g_counter[1].u_full_gate.enable,
+                          u_control_port.g_counter[0].u_full_gate.enable,
+                          u_control_port.g_counter[1].u_stale_gate.enable,
+                          u_control_port.g_counter[0].u_stale_gate.enable,
+                          u_control_port.u_lane_enable_gate.enable,
+                          g_lane[1].u_queue.u_pointer_gate.enable,
+                          g_lane[0].u_queue.u_pointer_gate.enable,
+                          u_link_input.u_crossing_gate.enable,
+                          u_sorter.u_result_gate.enable,
+                          u_sorter.g_set[3].u_data_gate.enable,
+                          u_sorter.g_set[2].u_data_gate.enable,
+                          u_sorter.g_set[1].u_data_gate.enable,
+                          u_sorter.g_set[0].u_data_gate.enable})
+    );
+
+    logic [SECTOR_GATES-1:0] sector_gate_due    [4];
+    logic [SECTOR_GATES-1:0] sector_gate_enable [4];
+
+    assign sector_gate_due[0]    = dut.u_sector0.u_gate_view.due;
+    assign sector_gate_due[1]    = dut.u_sector1.u_gate_view.due;
+    assign sector_gate_due[2]    = dut.u_sector2.u_gate_view.due;
+    assign sector_gate_due[3]    = dut.u_sector3.u_gate_view.due;
+    assign sector_gate_enable[0] = dut.u_sector0.u_gate_view.gate_enable;
+    assign sector_gate_enable[1] = dut.u_sector1.u_gate_view.gate_enable;
+    assign sector_gate_enable[2] = dut.u_sector2.u_gate_view.gate_enable;
+    assign sector_gate_enable[3] = dut.u_sector3.u_gate_view.gate_enable;
+
+    // Top gates
+    logic [TOP_GATES-1:0] top_gate_due;
+    logic [TOP_GATES-1:0] top_gate_enable;
+
+    // Crossing counter
+    assign top_gate_enable[0] = dut.u_crossing.u_crossing_gate.enable;
+    assign top_gate_enable[1] = dut.u_crossing.u_close_gate.enable;
+    assign top_gate_due[0]    = !dut.u_crossing.rst_n || dut.u_crossing.orbit_start || dut.u_crossing.phase == 2'd2;
+    assign top_gate_due[1]    = !dut.u_crossing.rst_n || dut.u_crossing.start_line[mtp_pkg::CLOSE_DELAY - 1];
+
+    // Readout
+    assign top_gate_enable[2] = dut.u_readout.u_pointer_gate.enable;
+    assign top_gate_enable[3] = dut.u_readout.u_fill_gate.enable;
+    assign top_gate_enable[4] = dut.u_readout.u_bcid_gate.enable;
+    assign top_gate_enable[5] = dut.u_readout.u_fail_gate.enable;
+    assign top_gate_due[2]    = !dut.u_readout.rst_n || dut.u_readout.write;
+    assign top_gate_due[3]    = !dut.u_readout.rst_n || dut.u_readout.bist_active ||
+                                (dut.u_readout.write && dut.u_readout.fill_count < 10'(READOUT_DEPTH));
+    assign top_gate_due[4]    = !dut.u_readout.rst_n || dut.u_readout.served;
+    assign top_gate_due[5]    = !dut.u_readout.rst_n || dut.u_readout.collar_op == mtp_pkg::BIST_CLEAR ||
+                                dut.u_readout.check_read2;
+
+    // Register file
+    assign top_gate_enable[6]  = dut.u_reg_file.u_sequence_gate.enable;
+    assign top_gate_enable[7]  = dut.u_reg_file.u_rdata_gate.enable;
+    assign top_gate_enable[8]  = dut.u_reg_file.u_latency_gate.enable;
+    assign top_gate_enable[9]  = dut.u_reg_file.u_discard_gate.enable;
+    assign top_gate_enable[10] = dut.u_reg_file.u_overrun_gate.enable;
+    assign top_gate_due[6]     = !dut.u_reg_file.rst_n || dut.u_reg_file.access_start ||
+                                 dut.u_reg_file.state != ACCESS_IDLE || dut.u_reg_file.access_done;
+    assign top_gate_due[7]     = (dut.u_reg_file.state == ACCESS_EXECUTE && dut.u_reg_file.top_access) ||
+                                 (dut.u_reg_file.state == ACCESS_SECTOR &&
+                                  dut.u_reg_file.ctl_ack[dut.u_reg_file.sector]);
+    assign top_gate_due[8]     = !dut.u_reg_file.rst_n || dut.u_reg_file.write_latency;
+    assign top_gate_due[9]     = !dut.u_reg_file.rst_n || dut.u_reg_file.write_discard ||
+                                 |dut.u_reg_file.stale_event || |dut.u_reg_file.full_event;
+    assign top_gate_due[10]    = !dut.u_reg_file.rst_n || dut.u_reg_file.write_overrun || dut.u_reg_file.accept_lost;
+
+    // Memory BIST controller
+    assign top_gate_enable[11] = dut.u_mbist.u_sequence_gate.enable;
+    assign top_gate_enable[12] = dut.u_mbist.u_status_gate.enable;
+    assign top_gate_due[11]    = !dut.u_mbist.rst_n || dut.u_mbist.start || dut.u_mbist.state != MBIST_IDLE;
+    assign top_gate_due[12]    = !dut.u_mbist.rst_n || dut.u_mbist.start ||
+                                 (dut.u_mbist.state == MBIST_DRAIN && dut.u_mbist.drain_count == MBIST_LAST_DRAIN);
+
+    // Register bridge, core side. The request seen changes a register when
+    // it is low while the bridge still holds it as high: no low seen since
+    // the last start, or an acknowledge still up.
+    assign top_gate_enable[13] = dut.u_bridge.u_core_gate.enable;
+    assign top_gate_due[13]    = !dut.u_bridge.core_rst_n || !dut.u_bridge.core_reg_ready ||
+                                 dut.u_bridge.access_start ||
+                                 (dut.u_bridge.core_busy && dut.u_bridge.access_done) ||
+                                 (!dut.u_bridge.core_request_seen &&
+                                  (!dut.u_bridge.core_low_seen || dut.u_bridge.core_ack));
+
+    // Test access port, on tck
+    assign top_gate_enable[14] = dut.u_tap.u_dr_gate.enable;
+    assign top_gate_enable[15] = dut.u_tap.u_ir_gate.enable;
+    assign top_gate_due[14]    = dut.u_tap.state inside {4'(TAP_CAPTURE_DR), 4'(TAP_SHIFT_DR)};
+    assign top_gate_due[15]    = dut.u_tap.state inside {4'(TAP_RESET), 4'(TAP_CAPTURE_IR), 4'(TAP_SHIFT_IR),
+                                                         4'(TAP_UPDATE_IR)};
+
+    // Checks and counts
+    bit     gate_reset_seen    = 1'b0;
+    bit     gates_armed        = 1'b0;
+    longint gate_core_edge     = 0;
+    longint gate_tck_edge      = 0;
+    longint gate_core_checked  = 0;
+    longint gate_tck_checked   = 0;
+    int     gate_failures      = 0;
+    string  gate_first_failure = "";
+    longint sector_gate_open [SECTOR_GATES] = '{default: 0};
+    longint sector_gate_shut [SECTOR_GATES] = '{default: 0};
+    longint top_gate_open    [TOP_GATES]    = '{default: 0};
+    longint top_gate_shut    [TOP_GATES]    = '{default: 0};
+
+    // An unknown enable or event fails too, since no verdict can be given.
+    function automatic bit gate_agrees(logic enable, logic due);
+        return !$isunknown({enable, due}) && enable == due;
+    endfunction
+
+    function automatic void gate_failure(string gate, logic enable, logic due, string clock, longint cycle);
+        string events;
+        string message;
+
+        if (due === 1'b1)
+            events = "an event due";
+        else if (due === 1'b0)
+            events = "no event due";
+        else
+            events = "the events unknown";
+        message = $sformatf("gate %s: enable %b with %s, %s cycle %0d", gate, enable, events, clock, cycle);
+        gate_failures++;
+        if (gate_failures == 1)
+            gate_first_failure = message;
+        fail(message);
+    endfunction
+
+    // Registers without a reset may be unknown until the first core reset
+    // has cleared the state that the events depend on, so the checks start
+    // at the first edge after its release.
+    always @(posedge core_clk) begin
+        gate_core_edge++;
+        if (core_rst_n === 1'b0)
+            gate_reset_seen = 1'b1;
+        else if (gate_reset_seen)
+            gates_armed = 1'b1;
+
+        if (gates_armed) begin
+            gate_core_checked++;
+            for (int s = 0; s < 4; s++)
+                for (int gate = 0; gate < SECTOR_GATES; gate++) begin
+                    if (sector_gate_enable[s][gate] === 1'b1)
+                        sector_gate_open[gate]++;
+                    else if (sector_gate_enable[s][gate] === 1'b0)
+                        sector_gate_shut[gate]++;
+                    if (!gate_agrees(sector_gate_enable[s][gate], sector_gate_due[s][gate]))
+                        gate_failure($sformatf("u_sector%0d.%s", s, sector_gate_name(gate)),
+                                     sector_gate_enable[s][gate], sector_gate_due[s][gate], "core", gate_core_edge);
+                end
+            for (int gate = 0; gate < TOP_CORE_GATES; gate++) begin
+                if (top_gate_enable[gate] === 1'b1)
+                    top_gate_open[gate]++;
+                else if (top_gate_enable[gate] === 1'b0)
+                    top_gate_shut[gate]++;
+                if (!gate_agrees(top_gate_enable[gate], top_gate_due[gate]))
+                    gate_failure(top_gate_name(gate), top_gate_enable[gate], top_gate_due[gate], "core",
+                                 gate_core_edge);
+            end
+        end
+    end
+
+    // Test access port checks
+    always @(posedge tck) begin
+        gate_tck_edge++;
+        if (gates_armed) begin
+            gate_tck_checked++;
+            for (int gate = TOP_CORE_GATES; gate < TOP_GATES; gate++) begin
+                if (top_gate_enable[gate] === 1'b1)
+                    top_gate_open[gate]++;
+                else if (top_gate_enable[gate] === 1'b0)
+                    top_gate_shut[gate]++;
+                if (!gate_agrees(top_gate_enable[gate], top_gate_due[gate]))
+                    gate_failure(top_gate_name(gate), top_gate_enable[gate], top_gate_due[gate], "tck", gate_tck_edge);
+            end
+        end
+    end
+
+    // A run in Verilator stops at its first $error, so each failure is
+    // reported through fail() as it happens and summed up by one $error here.
+    final begin
+        for (int gate = 0; gate < SECTOR_GATES; gate++)
+            $display("- GATE %s open %0d shut %0d", sector_gate_name(gate), sector_gate_open[gate],
+                     sector_gate_shut[gate]);
+        for (int gate = 0; gate < TOP_GATES; gate++)
+            $display("- GATE %s open %0d shut %0d", top_gate_name(gate), top_gate_open[gate], top_gate_shut[gate]);
+        if (gate_failures > 0)
+            $error("gate monitors: %0d failures, the first: %s", gate_failures, gate_first_failure);
+        else if (gate_core_checked == 0 || gate_tck_checked == 0)
+            $error("gate monitors: %0d core and %0d tck cycles checked", gate_core_checked, gate_tck_checked);
+    end
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -3668,3 +3931,63 @@
     end
 
 endmodule
+
+// ----------------------------------------------------------------------------
+// Clock gate events of one sector, bound into every sector
+// ----------------------------------------------------------------------------
+
+module mtp_sector_gate_view
+    import mtp_pkg::*;
+(
+    input  logic            rst_n,
+    input  logic            ins0_valid,
+    input  logic [1:0]      ins0_tag,
+    input  logic            ins1_valid,
+    input  logic [1:0]      ins1_tag,
+    input  logic            close,
+    input  logic [1:0]      close_tag,
+    input  logic [3:0]      best_valid,
+    input  logic [3:0]      second_valid,
+    input  logic            bx_first,
+    input  logic [1:0]      queue_store,
+    input  logic [1:0][1:0] queue_drained,
+    input  logic            register_write,
+    input  logic [4:0]      register_index,
+    input  logic [1:0][1:0] stale_count,
+    input  logic [1:0]      full_event,
+    input  logic            bist_clear,
+    input  logic            bist_read,
+    input  logic [13:0]     gate_enable,
+    output logic [13:0]     due
+);
+
+    logic reset;
+
+    assign reset = !rst_n;
+
+    // Sorter sets. A set that is not full stays open, since an empty slot
+    // takes a lane's word into the compare even without an insertion.
+    for (genvar set = 0; set < 4; set++) begin : g_set
+        assign due[set] = reset || (close && close_tag == 2'(set)) ||
+                          (ins0_valid && ins0_tag == 2'(set)) || (ins1_valid && ins1_tag == 2'(set)) ||
+                          !(best_valid[set] && second_valid[set]);
+    end
+
+    // Sorter results and crossing registers
+    assign due[4] = reset || close;
+    assign due[5] = reset || bx_first;
+
+    // Queue pointers and discard counters
+    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
+        assign due[6 + lane]  = reset || queue_store[lane] || queue_drained[lane] != 2'd0;
+        assign due[9 + lane]  = reset || (register_write && register_index == 5'(CTL_STALE0) + 5'(lane)) ||
+                                stale_count[lane] != 2'd0;
+        assign due[11 + lane] = reset || (register_write && register_index == 5'(CTL_FULL0) + 5'(lane)) ||
+                                full_event[lane];
+    end
+
+    // Lane enable register and BIST fail flags
+    assign due[8]  = reset || (register_write && register_index == 5'(CTL_LANE_ENABLE));
+    assign due[13] = reset || bist_clear || bist_read;
+
+endmodule
