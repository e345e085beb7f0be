diff -ruN a/rtl/mtp_addr_gen.sv b/rtl/mtp_addr_gen.sv
--- a/rtl/mtp_addr_gen.sv
+++ b/rtl/mtp_addr_gen.sv
@@ -6,6 +6,7 @@
     input  logic         clk,
     input  logic         rst_n,
     input  logic         in_valid,
+    input  logic         empty_veto,
     input  logic [71:0]  in_data,
     input  logic [83:0]  eta_thr,
     input  logic [127:0] tile_scale,
@@ -86,11 +87,17 @@
     logic [2:0]  stage_a_tile;
     logic [5:0]  stage_a_qsum;
 
+    // A word with an empty station (quality 0) is dropped here while
+    // EMPTY_VETO is set.
+    logic empty_station;
+
+    assign empty_station = inner_quality == 4'd0 || middle_quality == 4'd0 || outer_quality == 4'd0;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             stage_a_valid <= 1'b0;
         end else begin
-            stage_a_valid <= in_valid;
+            stage_a_valid <= in_valid && !(empty_veto && empty_station);
         end
     end
 
diff -ruN a/rtl/mtp_control_port.sv b/rtl/mtp_control_port.sv
--- a/rtl/mtp_control_port.sv
+++ b/rtl/mtp_control_port.sv
@@ -33,7 +33,7 @@
     output logic [1:0]       stat_stale,
     output logic [1:0]       stat_full,
 
-    output logic [1:0]       lane_enable
+    output logic [2:0]       lane_enable
 );
 
     logic        idle;
@@ -170,7 +170,7 @@
             end else if (register_index == 5'(CTL_FULL1)) begin
                 register_value = {16'd0, full_counter[1]};
             end else if (register_index == 5'(CTL_LANE_ENABLE)) begin
-                register_value = {30'd0, lane_enable};
+                register_value = {29'd0, lane_enable};
             end
         end
     end
@@ -232,12 +232,13 @@
     // ------------------------------------------------------------------------
 
     // One bit a link, set at every core reset. A cleared bit drops that
-    // lane's words at the link register.
+    // lane's words at the link register. Bit 2 (EMPTY_VETO) drops words
+    // with an empty station at address generation and clears at reset.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            lane_enable <= 2'b11;
+            lane_enable <= 3'b011;
         end else if (register_write && register_index == 5'(CTL_LANE_ENABLE)) begin
-            lane_enable <= request_data[1:0];
+            lane_enable <= request_data[2:0];
         end
     end
 
diff -ruN a/rtl/mtp_sector.sv b/rtl/mtp_sector.sv
--- a/rtl/mtp_sector.sv
+++ b/rtl/mtp_sector.sv
@@ -116,7 +116,7 @@
     logic                      close;
     logic [1:0]                close_tag;
 
-    logic [1:0]                lane_enable;
+    logic [2:0]                lane_enable;
 
     // ------------------------------------------------------------------------
     // Local reset
@@ -142,7 +142,7 @@
         .rst_n            (rst_n),
         .bist_en          (bist_en),
         .bx_first         (bx_first),
-        .lane_enable      (lane_enable),
+        .lane_enable      (lane_enable[1:0]),
         .cand0_data       (cand0_data),
         .cand0_valid      (cand0_valid),
         .cand1_data       (cand1_data),
@@ -166,6 +166,7 @@
             .clk        (core_clk),
             .rst_n      (rst_n),
             .in_valid   (lane_valid[l]),
+            .empty_veto (lane_enable[2]),
             .in_data    (lane_data[l]),
             .eta_thr    (eta_thr),
             .tile_scale (tile_scale),
