diff -ruN a/rtl/mtp_crossing_counter.sv b/rtl/mtp_crossing_counter.sv
--- a/rtl/mtp_crossing_counter.sv
+++ b/rtl/mtp_crossing_counter.sv
@@ -17,16 +17,30 @@
     logic [11:0]            crossing;
     logic                   orbit_start;
     logic                   bc0_taken;
+    logic                   bc0_guard;
     logic                   first_zero;
     logic [CLOSE_DELAY-1:0] start_line;
     logic [CLOSE_DELAY-1:0] zero_line;
 
     // Orbit start
-    // A bc0 in crossings 0 to 2 is ignored, so at least three full crossings
-    // lie between two shortened ones and the sorters' four sets suffice.
-    assign bc0_taken   = ttc_bc0 && (crossing > 12'd2);
+    // A bc0 in the three crossings that follow a taken one is ignored, so
+    // at least three full crossings lie between two shortened ones and the
+    // sorters' four sets suffice. The guard counts from the taken bc0,
+    // since the crossing number also passes 0 to 2 after reset and after
+    // each wrap.
+    assign bc0_taken   = ttc_bc0 && !bc0_guard;
     assign orbit_start = bc0_taken || ((phase == 2'd2) && (crossing == 12'(ORBIT - 1)));
 
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            bc0_guard <= 1'b0;
+        end else if (bc0_taken) begin
+            bc0_guard <= 1'b1;
+        end else if ((phase == 2'd2) && (crossing == 12'd2)) begin
+            bc0_guard <= 1'b0;
+        end
+    end
+
     // Phase and crossing number
     // The reset state is the last phase of the last crossing, so the first
     // cycle after reset is phase 0 of crossing 0.
@@ -84,6 +98,8 @@
     // Invariants
     a_crossing_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         crossing < 12'(ORBIT));
+    a_guard_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        bc0_guard |-> (crossing <= 12'd2));
     a_close_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         close_crossing < 12'(ORBIT));
 
diff -ruN a/rtl/mtp_reg_bridge.sv b/rtl/mtp_reg_bridge.sv
--- a/rtl/mtp_reg_bridge.sv
+++ b/rtl/mtp_reg_bridge.sv
@@ -32,6 +32,7 @@
     logic reg_core_ready;
     logic reg_request;
     logic reg_ack_seen;
+    logic reg_answered;
     logic reg_hold_load;
     logic reg_hold_clk;
     logic reg_rdata_load;
@@ -63,6 +64,18 @@
         .q     (reg_ack_seen)
     );
 
+    // Answered request
+    // Set while reg_ack is high and cleared once reg_req is seen low. Neither
+    // reset clears it, so that a request whose acknowledge the host has seen
+    // is not taken again when a reset returns the handshake to idle.
+    always_ff @(posedge reg_clk) begin
+        if (reg_ack) begin
+            reg_answered <= 1'b1;
+        end else if (!reg_req) begin
+            reg_answered <= 1'b0;
+        end
+    end
+
     // Handshake
     //   request ack
     //     0      0   idle, waits for the core's acknowledge to fall
@@ -78,7 +91,7 @@
             reg_ack     <= 1'b0;
         end else begin
             case ({reg_request, reg_ack})
-                2'b00: reg_request <= reg_req && !reg_ack_seen;
+                2'b00: reg_request <= reg_req && !reg_ack_seen && !reg_answered;
                 2'b10: reg_ack     <= reg_ack_seen;
                 2'b11: reg_request <= reg_req;
                 2'b01: reg_ack     <= reg_ack_seen;
@@ -88,7 +101,7 @@
     end
 
     // Held request fields
-    assign reg_hold_load = reg_core_ready && !reg_request && !reg_ack && reg_req && !reg_ack_seen;
+    assign reg_hold_load = reg_core_ready && !reg_request && !reg_ack && reg_req && !reg_ack_seen && !reg_answered;
 
     mtp_clock_gate u_hold_gate (
         .clk         (reg_clk),
@@ -180,5 +193,7 @@
         access_start |-> !access_busy);
     a_ack_after_request : assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
         $rose(reg_ack) |-> reg_request);
+    a_answered_not_taken : assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
+        $rose(reg_request) |-> $past(!reg_answered));
 
 endmodule
diff -ruN a/rtl/mtp_tap.sv b/rtl/mtp_tap.sv
--- a/rtl/mtp_tap.sv
+++ b/rtl/mtp_tap.sv
@@ -45,10 +45,15 @@
     logic                   status_running;
     logic                   status_done;
     logic [BIST_MACROS-1:0] status_fail;
+    logic [BIST_MACROS+1:0] status_sampled;
+    logic [BIST_MACROS+1:0] status_last;
+    logic [BIST_MACROS+1:0] status_held;
 
     // Status synchronizers
-    // The status bits change only at the start and the end of a run, so
-    // each bit crosses on its own.
+    // The core changes all status bits at one edge, but each bit crosses on
+    // its own and may arrive one tck edge after the others. The status is
+    // therefore taken only when the synchronized bits agree at two
+    // successive edges, so that a capture never mixes two core states.
     mtp_sync u_running_sync (
         .clk   (tck),
         .rst_n (rst_n),
@@ -72,6 +77,20 @@
         );
     end
 
+    assign status_sampled = {status_running, status_done, status_fail};
+
+    always_ff @(posedge tck or negedge rst_n) begin
+        if (!rst_n) begin
+            status_last <= '0;
+            status_held <= '0;
+        end else begin
+            status_last <= status_sampled;
+            if (status_sampled == status_last) begin
+                status_held <= status_sampled;
+            end
+        end
+    end
+
     // State machine
     always_comb begin
         case (state)
@@ -131,7 +150,7 @@
             case (instruction)
                 IR_IDCODE:       dr_shift <= JTAG_IDCODE;
                 IR_MBIST_REQ:    dr_shift <= {31'd0, mbist_request};
-                IR_MBIST_STATUS: dr_shift <= {12'd0, status_running, status_done, status_fail};
+                IR_MBIST_STATUS: dr_shift <= {12'd0, status_held};
                 default:         dr_shift <= 32'd0;
             endcase
         end else if (state == SHIFT_DR) begin
diff -ruN a/rtl/mtp_top.sv b/rtl/mtp_top.sv
--- a/rtl/mtp_top.sv
+++ b/rtl/mtp_top.sv
@@ -93,14 +93,12 @@
         .rst_out_n (reg_reset_n)
     );
 
-    mtp_reset_sync #(
-        .ASYNC_ASSERT (1'b1)
-    ) u_tap_reset_sync (
-        .clk       (tck),
-        .rst_in_n  (trst_n),
-        .test_mode (test_mode),
-        .rst_out_n (tap_reset_n)
-    );
+    // The TAP takes trst_n straight from its pin, so that it moves at the
+    // first tck edge after the release. IEEE 1149.1 holds tms at 1 while
+    // trst_n rises, and in Test-Logic-Reset with tms at 1 the next state of
+    // every TAP register but the status synchronizers' first stages is its
+    // reset value, so the release needs no synchronizer.
+    assign tap_reset_n = trst_n;
 
     // ------------------------------------------------------------------------
     // Crossing counter
