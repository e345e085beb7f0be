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
diff -ruN a/tb/mtp_model_pkg.sv b/tb/mtp_model_pkg.sv
--- a/tb/mtp_model_pkg.sv
+++ b/tb/mtp_model_pkg.sv
@@ -58,6 +58,7 @@
         longint      first_edge;
         int          serial;
         lookup_t     lookup;
+        bit          empty_station;
     } entry_t;
 
     typedef struct {
@@ -81,6 +82,11 @@
         return {1'b0, 2'(sector), 1'b0, 2'(bank), 9'(word), 1'(half)};
     endfunction
 
+    // A station whose quality is 0 is empty
+    function automatic bit has_empty_station(logic [71:0] data);
+        return data[23:20] == 4'd0 || data[47:44] == 4'd0 || data[71:68] == 4'd0;
+    endfunction
+
     // ========================================================================
     // Address generation
     // ========================================================================
@@ -201,7 +207,7 @@
         logic [15:0]  tile_scale [4][8];
         int unsigned  stale_count [4][2];
         int unsigned  full_count [4][2];
-        logic [1:0]   lane_enable [4];
+        logic [2:0]   lane_enable [4];
         logic [7:0]   discard_status;
         logic [8:0]   accept_latency;
         int unsigned  accept_overrun;
@@ -269,11 +275,17 @@
         int           emitted_captured;
         int           emitted_discarded;
 
+        // Words dropped by EMPTY_VETO, counted across core resets
+        longint       vetoed_words [4][2];
+
         function new();
             for (int s = 0; s < 4; s++)
                 for (int b = 0; b < 4; b++)
                     for (int w = 0; w < 512; w++)
                         table_mem[s][b][w] = '0;
+            for (int s = 0; s < 4; s++)
+                for (int l = 0; l < 2; l++)
+                    vetoed_words[s][l] = 0;
             trig_data = '0;
             trig_bcid = '0;
             core_reset();
@@ -299,7 +311,7 @@
                         pipe_valid[s][l][i] = 1'b0;
                 end
                 control_bank[s] = -1;
-                lane_enable[s]  = 2'b11;
+                lane_enable[s]  = 3'b011;
             end
             lane_switch_offset = 0;
             discard_status  = '0;
@@ -371,7 +383,7 @@
                 full_count[sector][offset - REG_FULL]  = 0;
                 full_spread[sector][offset - REG_FULL] = 0;
             end else if (offset == REG_LANE_ENABLE)
-                lane_enable[sector] = data[1:0];
+                lane_enable[sector] = data[2:0];
         endfunction
 
         // Expected read data of every register that the traffic does not
@@ -407,7 +419,7 @@
             if (offset >= REG_FULL && offset < REG_FULL + 2)
                 return 32'(full_count[sector][offset - REG_FULL]);
             if (offset == REG_LANE_ENABLE)
-                return {30'b0, lane_enable[sector]};
+                return {29'b0, lane_enable[sector]};
             return '0;
         endfunction
 
@@ -643,16 +655,30 @@
                     end
                 end
 
+                // Empty-segment veto on the words of the previous edge, with
+                // EMPTY_VETO as it stands after that edge
+                for (int l = 0; l < 2; l++) begin
+                    int previous;
+
+                    previous = int'((edge_count - 1) % 4);
+                    if (!pipe_valid[s][l][previous] || !lane_enable[s][2] || !pipe[s][l][previous].empty_station)
+                        continue;
+                    pipe_valid[s][l][previous] = 1'b0;
+                    crossings[pipe[s][l][previous].serial % CROSSING_SLOTS].captured--;
+                    vetoed_words[s][l]++;
+                end
+
                 // Link input
                 for (int l = 0; l < 2; l++) begin
                     pipe_valid[s][l][slot] = 1'b0;
                     if (!cand_valid[2 * s + l] || bist_active || !lane_enable[s][l])
                         continue;
-                    pipe[s][l][slot].capture    = edge_count;
-                    pipe[s][l][slot].first_edge = crossings[serial % CROSSING_SLOTS].first_edge;
-                    pipe[s][l][slot].serial     = serial;
-                    pipe[s][l][slot].lookup     = lookup_of(s, cand_data[2 * s + l]);
-                    pipe_valid[s][l][slot]      = 1'b1;
+                    pipe[s][l][slot].capture       = edge_count;
+                    pipe[s][l][slot].first_edge    = crossings[serial % CROSSING_SLOTS].first_edge;
+                    pipe[s][l][slot].serial        = serial;
+                    pipe[s][l][slot].lookup        = lookup_of(s, cand_data[2 * s + l]);
+                    pipe[s][l][slot].empty_station = has_empty_station(cand_data[2 * s + l]);
+                    pipe_valid[s][l][slot]         = 1'b1;
                     crossings[serial % CROSSING_SLOTS].captured++;
                 end
             end
diff -ruN a/tb/mtp_tb.sv b/tb/mtp_tb.sv
--- a/tb/mtp_tb.sv
+++ b/tb/mtp_tb.sv
@@ -190,6 +190,9 @@
     // Grants at the last allowed edge, per sector and lane
     int           last_edge_grants [4][2];
 
+    // Crossing phase of the cycle that ends at each recent core edge
+    int           edge_phase [256] = '{default: 0};
+
     // The ports only bound the edge at which a LANE_ENABLE write takes
     // effect. It comes after reg_req rises, and no later than the first
     // core edge after reg_ack rises. At every edge of that window the bench
@@ -197,6 +200,19 @@
     // on, steps all copies side by side and drops each copy whose outputs or
     // register reads differ from the design's. The check fails when no copy
     // is left, and copies that reach the same state are merged.
+    //
+    // EMPTY_VETO acts on the word captured one edge before the word that
+    // bits [1:0] act on, so a copy that switches at edge e applies the veto
+    // from the word of edge e - 1. Where a write changes the veto, the first
+    // copy therefore starts one edge later, and where it changes the veto
+    // alone, the last one starts one edge after the edge that follows
+    // reg_ack.
+    //
+    // A core reset returns every copy to 0x3 and leaves the write to be
+    // performed after it, so the window opens again from the reset until the
+    // reg_ack of the write or of its repeat. A write cut by a register-port
+    // reset may or may not have been performed, so its window stays open
+    // until the host's repeat is acknowledged.
     localparam realtime NEVER      = 1.0e12;
     localparam int      MODELS_MAX = 400;
 
@@ -204,11 +220,15 @@
 
     realtime      core_edge_time      = 0.0;
     bit           lane_write_armed    = 1'b0;
+    bit           lane_write_due      = 1'b0;
+    bit           lane_write_cut      = 1'b0;
+    bit           lane_write_carried  = 1'b0;
     bit           lane_window_open    = 1'b0;
+    bit           lane_window_late    = 1'b0;
     bit           lane_write_settling = 1'b0;
     int           lane_write_sector   = 0;
-    logic [1:0]   lane_write_value    = 2'b11;
-    logic [1:0]   lane_write_changed  = 2'b00;
+    logic [2:0]   lane_write_value    = 3'b011;
+    logic [2:0]   lane_write_changed  = 3'b000;
     realtime      lane_req_time       = NEVER;
     realtime      lane_ack_time       = NEVER;
     longint       lane_req_edge       = 0;
@@ -225,9 +245,12 @@
     int           lane_window_max      = -1;
     int           lane_window_words    = 0;
     int           lane_models_max      = 1;
+    int           lane_writes_cut      = 0;
+    int           veto_writes          = 0;
+    int           veto_window_words    = 0;
 
     // Setting once each window has closed, results shown and edge disabled, each lane
-    logic [1:0]   lane_setting [4]     = '{default: 2'b11};
+    logic [2:0]   lane_setting [4]     = '{default: 3'b011};
     int           lane_results [4][2];
     longint       lane_off_edge [4][2];
 
@@ -240,20 +263,23 @@
                 reset_low_edge = core_edge;
                 model_running  = 1'b0;
 
-                // The runs never cut a LANE_ENABLE write, whose repeat after
-                // the reset the copies do not follow
-                if (lane_window_open && lane_req_time < NEVER)
-                    fail($sformatf("core reset during a LANE_ENABLE write to sector %0d", lane_write_sector));
+                // Settings return to 0x3 here, not at the release, since
+                // the host may arm a write while the core is in reset
+                lane_setting = '{default: 3'b011};
+                if (lane_write_due)
+                    cut_lane_write();
             end
         end else if (core_in_reset) begin
             core_in_reset = 1'b0;
             model.core_reset();
             rivals.delete();
-            lane_setting        = '{default: 2'b11};
             lane_write_settling = 1'b0;
+            if (lane_write_cut)
+                reopen_lane_window();
             model_running = 1'b1;
             output_seen   = 1'b0;
         end else if (model_running) begin
+            edge_phase[core_edge % 256] = int'(model.phase);
             record_captures();
             place_lane_write();
             model.step(cand_data, cand_valid, ttc_bc0, ttc_accept);
@@ -323,28 +349,72 @@
         quarter      = int'($floor((cycles_ahead - whole) * 4.0));
     endfunction
 
-    function automatic void arm_lane_write(int sector, logic [1:0] value);
+    function automatic void arm_lane_write(int sector, logic [2:0] value);
+        lane_writes++;
+        if (value[2])
+            veto_writes++;
+
+        // The repeat of a cut write carries on in its window
+        if (lane_write_carried) begin
+            lane_write_carried = 1'b0;
+            if (sector == lane_write_sector && value == lane_write_value) begin
+                lane_write_armed = 1'b1;
+                return;
+            end
+            fail($sformatf("LANE_ENABLE write to sector %0d cut by a reset and followed by another write",
+                           lane_write_sector));
+            lane_window_open = 1'b0;
+            lane_write_cut   = 1'b0;
+        end
+
         settle_lane_write();
         lane_write_armed   = 1'b1;
+        lane_write_due     = 1'b1;
         lane_write_sector  = sector;
         lane_write_value   = value;
         lane_write_changed = lane_setting[sector] ^ value;
-        lane_window_open   = lane_write_changed != 2'b00;
+        lane_window_open   = lane_write_changed != 3'b000;
+        lane_window_late   = 1'b0;
         lane_req_time      = NEVER;
         lane_ack_time      = NEVER;
-        lane_writes++;
     endfunction
 
+    // A repeat keeps the window of the write that it repeats
     function automatic void lane_request_raised();
+        if (lane_req_time < NEVER)
+            return;
         lane_req_time = $realtime;
         lane_req_edge = core_edge;
         core_position($realtime, lane_req_phase, lane_req_quarter);
     endfunction
 
+    // After a core reset that cut a write: every copy is back at 0x3, and
+    // the write is still to come
+    function automatic void reopen_lane_window();
+        lane_write_changed = 3'b011 ^ lane_write_value;
+        lane_window_open   = lane_write_changed != 3'b000;
+        lane_window_late   = 1'b0;
+        lane_ack_time      = NEVER;
+        if (lane_req_time < NEVER)
+            lane_req_edge = core_edge;
+    endfunction
+
     always @(posedge reg_ack)
         if (lane_write_armed && lane_req_time < NEVER && lane_ack_time == NEVER)
             lane_ack_time = $realtime;
 
+    // The writes are followed here rather than in reg_transfer, since the
+    // simulator inlines every call that reg_transfer makes into each place
+    // that calls it
+    always @(posedge reg_req)
+        if (reg_we && !reg_addr[15] && reg_addr[12:0] == 13'(REG_LANE_ENABLE)) begin
+            arm_lane_write(int'(reg_addr[14:13]), reg_wdata[2:0]);
+            lane_request_raised();
+        end
+
+    always @(negedge reg_req)
+        end_lane_write();
+
     function automatic void fork_model(mtp_model original);
         mtp_model copy;
 
@@ -360,16 +430,28 @@
     function automatic void place_lane_write();
         int count;
 
-        if (!lane_window_open || core_edge_time <= lane_req_time)
+        if (!lane_write_due || core_edge_time <= lane_req_time)
             return;
-        for (int l = 0; l < 2; l++)
-            if (lane_write_changed[l] && cand_valid[2 * lane_write_sector + l])
-                lane_window_words++;
+        if (lane_window_open)
+            for (int l = 0; l < 2; l++) begin
+                int link;
+
+                link = 2 * lane_write_sector + l;
+                if (lane_write_changed[l] && cand_valid[link])
+                    lane_window_words++;
+                if (lane_write_changed[2] && cand_valid[link] && has_empty_station(cand_data[link]))
+                    veto_window_words++;
+            end
 
         if (core_edge_time > lane_ack_time) begin
-            close_lane_window();
-            return;
+            if (lane_write_changed != 3'b100 || lane_window_late) begin
+                close_lane_window();
+                return;
+            end
+            lane_window_late = 1'b1;
         end
+        if (!lane_window_open || (lane_write_changed[2] && core_edge == lane_req_edge + 1))
+            return;
         count = rivals.size();
         fork_model(model);
         for (int i = 0; i < count; i++)
@@ -382,12 +464,19 @@
         end
     endfunction
 
-    // The first edge after reg_ack rose: every copy still on the old
-    // setting takes the new one here
+    // The first edge after reg_ack rose, or the second for a write of the
+    // veto alone: every copy still on the old setting takes the new one here
     function automatic void close_lane_window();
         int sector;
         int length;
+        bit cut;
 
+        cut              = lane_write_cut;
+        lane_write_due   = 1'b0;
+        lane_write_cut   = 1'b0;
+        lane_window_late = 1'b0;
+        if (!lane_window_open)
+            return;
         sector = lane_write_sector;
         if (model.lane_enable[sector] != lane_write_value) begin
             model.lane_enable[sector] = lane_write_value;
@@ -405,7 +494,11 @@
                 lane_off_edge[sector][l] = core_edge;
         lane_setting[sector] = lane_write_value;
         lane_window_open     = 1'b0;
-        lane_write_settling  = 1'b1;
+
+        // A cut write is left out of the window figures
+        if (cut)
+            return;
+        lane_write_settling = 1'b1;
         lane_writes_windowed++;
 
         length = int'(core_edge - lane_req_edge);
@@ -444,11 +537,27 @@
             lane_switch_max = offset;
     endfunction
 
+    function automatic void cut_lane_write();
+        if (!lane_write_cut)
+            lane_writes_cut++;
+        lane_write_cut = 1'b1;
+    endfunction
+
+    // A transfer that a reset cut before its window closed leaves the
+    // window to the host's repeat
     function automatic void end_lane_write();
-        if (lane_write_armed && lane_window_open)
-            fail($sformatf("LANE_ENABLE write to sector %0d ended with its window still open", lane_write_sector));
+        if (lane_write_armed && lane_write_due) begin
+            if (lane_ack_time == NEVER)
+                cut_lane_write();
+            if (lane_write_cut) begin
+                lane_write_carried = 1'b1;
+            end else begin
+                fail($sformatf("LANE_ENABLE write to sector %0d ended with its window still open", lane_write_sector));
+                lane_window_open = 1'b0;
+                lane_write_due   = 1'b0;
+            end
+        end
         lane_write_armed = 1'b0;
-        lane_window_open = 1'b0;
     endfunction
 
     // ========================================================================
@@ -532,18 +641,22 @@
             rivals[i].bist_end();
     endfunction
 
-    // No result of a lane disabled long enough for its last word to be out
+    // No result of a lane disabled long enough for its last word to be out.
+    // A window left open by a cut write may already have switched the lane
+    // on, so such a lane is let through until the window closes.
     function automatic void check_lane_results();
         for (int k = 0; k < 4; k++) begin
             int sector;
             int lane;
+            bit opening;
 
             if (trig_data[32 * k + 31] !== 1'b1)
                 continue;
-            sector = int'(trig_data[32 * k + 29 +: 2]);
-            lane   = int'(trig_data[32 * k + 28]);
+            sector  = int'(trig_data[32 * k + 29 +: 2]);
+            lane    = int'(trig_data[32 * k + 28]);
+            opening = lane_window_open && lane_write_sector == sector && lane_write_value[lane];
             lane_results[sector][lane]++;
-            if (!lane_setting[sector][lane] && core_edge - lane_off_edge[sector][lane] > 24)
+            if (!lane_setting[sector][lane] && !opening && core_edge - lane_off_edge[sector][lane] > 24)
                 fail($sformatf("trig_data slot %0d from sector %0d lane %0d, disabled since edge %0d",
                                k, sector, lane, lane_off_edge[sector][lane]));
         end
@@ -762,6 +875,25 @@
         return data;
     endfunction
 
+    // Empty stations for the EMPTY_VETO runs. While empty_percent is above
+    // 0, that share of the words gets the stations of a mask drawn from
+    // empty_masks (bit k for station k) at quality 0, and every other word
+    // has all three qualities above 0.
+    int           empty_percent = 0;
+    logic [2:0]   empty_masks [$] = {3'b111};
+
+    function automatic logic [71:0] with_empty_stations(logic [71:0] data);
+        logic [2:0] mask;
+
+        mask = chance(empty_percent) ? empty_masks[rand_range(0, empty_masks.size() - 1)] : 3'b000;
+        for (int k = 0; k < 3; k++)
+            if (mask[k])
+                data[24 * k + 20 +: 4] = 4'd0;
+            else if (data[24 * k + 20 +: 4] == 4'd0)
+                data[24 * k + 20 +: 4] = 4'(rand_range(1, 15));
+        return data;
+    endfunction
+
     function automatic void drive_cycle();
         int          phase_now;
         int unsigned bcid_now;
@@ -848,6 +980,8 @@
                     continue;
                 if (traffic_mode == TRAFFIC_RANKED)
                     data = ranked(data, l);
+                else if (empty_percent > 0)
+                    data = with_empty_stations(data);
                 cand_data[2 * s + l]  = data;
                 cand_valid[2 * s + l] = 1'b1;
             end
@@ -918,8 +1052,6 @@
         reg_busy  = 1'b1;
         done      = 1'b0;
         read_data = '0;
-        if (write && !address[15] && address[12:0] == 13'(REG_LANE_ENABLE))
-            arm_lane_write(int'(address[14:13]), data[1:0]);
         @(negedge reg_clk);
         while (!reg_rst_n)
             @(negedge reg_clk);
@@ -927,8 +1059,6 @@
         reg_addr  = address;
         reg_wdata = data;
         reg_req   = 1'b1;
-        if (lane_write_armed)
-            lane_request_raised();
         waited    = 0;
         forever begin
             @(posedge reg_clk);
@@ -958,7 +1088,6 @@
                 end
             end
         end
-        end_lane_write();
         reg_accesses++;
         reg_busy = 1'b0;
     endtask
@@ -2547,6 +2676,8 @@
     // LANE_ENABLE runs: shared steps
     // ========================================================================
 
+    localparam logic [31:0] EMPTY_VETO = 32'h4;
+
     function automatic logic [15:0] lane_address(int sector);
         return sector_address(sector, REG_LANE_ENABLE);
     endfunction
@@ -2558,6 +2689,8 @@
         $display("FIGURE lane_writes_resolved %0d", lane_writes_resolved);
         $display("FIGURE lane_window_words %0d", lane_window_words);
         $display("FIGURE lane_model_copies_max %0d", lane_models_max);
+        $display("FIGURE lane_writes_cut %0d", lane_writes_cut);
+        $display("FIGURE veto_writes %0d", veto_writes);
         if (lane_writes_windowed > 0) begin
             $display("FIGURE lane_window_edges_min %0d", lane_window_min);
             $display("FIGURE lane_window_edges_max %0d", lane_window_max);
@@ -2570,7 +2703,7 @@
 
     task automatic restore_lanes();
         for (int s = 0; s < 4; s++)
-            if (lane_setting[s] != 2'b11)
+            if (lane_setting[s] != 3'b011)
                 reg_write(lane_address(s), 32'h3);
     endtask
 
@@ -2589,7 +2722,9 @@
         end
     endtask
 
-    // Writes that change both bits, which must take effect at one edge
+    // Writes that change both bits, which must take effect at one edge. The
+    // inverted values are 32 bits wide, so bit 2 is cleared from them: it is
+    // EMPTY_VETO from release 1.3 on, and a one there would set the veto.
     task automatic swap_lanes_in_traffic(int rounds);
         logic [1:0] order [4];
 
@@ -2597,7 +2732,7 @@
         for (int i = 0; i < rounds; i++)
             for (int k = 0; k < 4; k++) begin
                 cycles(rand_range(30, 90));
-                reg_write(lane_address(i % 4), 32'(i % 2 ? ~order[k] : order[k]));
+                reg_write(lane_address(i % 4), 32'(i % 2 ? ~order[k] : order[k]) & ~EMPTY_VETO);
             end
         restore_lanes();
     endtask
@@ -2610,8 +2745,10 @@
         logic [31:0] values [10];
         logic [15:0] unmapped [9];
 
-        values   = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFFC, 32'hFFFF_FFFD, 32'hFFFF_FFFE,
-                     32'hFFFF_FFFF, 32'h8000_0006, 32'h5A5A_A5A5};
+        // Bit 2 is written 0 in every value: it is EMPTY_VETO from release
+        // 1.3 on, and ones there would set the veto
+        values   = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFF8, 32'hFFFF_FFF9, 32'hFFFF_FFFA,
+                     32'hFFFF_FFFB, 32'h8000_0002, 32'h5A5A_A5A1};
         unmapped = '{16'h1015, 16'h1016, 16'h1034, 16'h1054, 16'h1094, 16'h1114, 16'h1214,
                      16'h1414, 16'h1814};
         for (int s = 0; s < 4; s++) begin
@@ -2627,9 +2764,9 @@
 
             // Read twice, since a read must leave the register as it is
             for (int s = 0; s < 4; s++)
-                reg_expect(lane_address(s), {30'b0, values[(i + s) % 10][1:0]});
+                reg_expect(lane_address(s), {29'b0, values[(i + s) % 10][2:0]});
             for (int s = 0; s < 4; s++)
-                reg_expect(lane_address(s), {30'b0, values[(i + s) % 10][1:0]});
+                reg_expect(lane_address(s), {29'b0, values[(i + s) % 10][2:0]});
         end
 
         // Neighbouring and aliased addresses hold nothing
@@ -2722,8 +2859,8 @@
             for (int k = 0; k < 6; k++) begin
                 int offset;
 
-                ranked_lanes  = lane_setting[s] ^ setting[k];
-                ranked_rising = (lane_setting[s] & setting[k]) != lane_setting[s];
+                ranked_lanes  = lane_setting[s][1:0] ^ setting[k];
+                ranked_rising = (lane_setting[s][1:0] & setting[k]) != lane_setting[s][1:0];
                 traffic(TRAFFIC_RANKED);
                 cycles(rand_range(20, 40));
                 reg_write(lane_address(s), 32'(setting[k]));
@@ -2975,7 +3112,9 @@
                 cycles(rand_range(20, 200));
                 if (chance(30))
                     bc0_in_phase(rand_range(0, 2), 3);
-                reg_write(lane_address(rand_range(0, 3)), rand32());
+                // Random values with bit 2 cleared: it is EMPTY_VETO from
+                // release 1.3 on, and a one there would set the veto
+                reg_write(lane_address(rand_range(0, 3)), rand32() & ~EMPTY_VETO);
                 if (chance(40))
                     reg_expect_model(lane_address(rand_range(0, 3)));
                 if (chance(20))
@@ -2992,6 +3131,486 @@
     endtask
 
     // ========================================================================
+    // EMPTY_VETO runs: shared steps
+    // ========================================================================
+
+    // The simulator inlines every call of a task, and a register access
+    // costs much compile time at each place that calls it. The steps below
+    // therefore walk tables in loops rather than repeat their calls.
+
+    function automatic longint vetoed_in(int sector);
+        return model.vetoed_words[sector][0] + model.vetoed_words[sector][1];
+    endfunction
+
+    function automatic void print_veto_figures();
+        longint total;
+
+        total = 0;
+        for (int s = 0; s < 4; s++)
+            total += vetoed_in(s);
+        $display("FIGURE veto_dropped_words %0d", total);
+        $display("FIGURE veto_window_words %0d", veto_window_words);
+        print_lane_figures();
+    endfunction
+
+    // Stations left empty: each alone, then several at once, then any
+    function automatic void choose_empty_masks(int step);
+        case (step)
+            0:       empty_masks = {3'b001};
+            1:       empty_masks = {3'b010};
+            2:       empty_masks = {3'b100};
+            3:       empty_masks = {3'b011, 3'b101, 3'b110, 3'b111};
+            default: empty_masks = {3'b001, 3'b010, 3'b100, 3'b011, 3'b101, 3'b110, 3'b111};
+        endcase
+    endfunction
+
+    // ========================================================================
+    // Run: veto_readback
+    // ========================================================================
+
+    task automatic veto_readback();
+        logic [31:0] values [14];
+
+        values = '{32'h4, 32'h5, 32'h6, 32'h7, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h8000_0006,
+                   32'h5A5A_A5A5, 32'hFFFF_FFFB, 32'h0, 32'h4, 32'h5, 32'h6, 32'h7};
+        for (int s = 0; s < 4; s++)
+            reg_expect(lane_address(s), 32'h3);
+
+        // Each sector its own value, bits [31:3] dropped. The last values,
+        // 0x4 to 0x7, are read back after a register-port reset, which
+        // leaves the register as it is.
+        note("EMPTY_VETO written and read back");
+        for (int i = 0; i < 11; i++) begin
+            for (int s = 0; s < 4; s++)
+                reg_write(lane_address(s), values[i + s]);
+            if (i == 10) begin
+                note("register-port reset with the veto set");
+                @(negedge reg_clk);
+                #(reg_period / 5.0);
+                reg_rst_n = 1'b0;
+                #100.0;
+                reg_rst_n = 1'b1;
+            end
+            for (int s = 0; s < 4; s++)
+                reg_expect(lane_address(s), {29'b0, values[i + s][2:0]});
+            for (int s = 0; s < 4; s++)
+                reg_expect_model(lane_address(s));
+            reg_expect(sector_address(i % 4, 'h1015), 0);
+        end
+
+        note("core reset with the veto set");
+        core_reset();
+        for (int s = 0; s < 4; s++)
+            reg_expect_model(lane_address(s));
+    endtask
+
+    // ========================================================================
+    // Run: veto
+    // ========================================================================
+
+    task automatic veto_drop();
+        logic [31:0] ones [2];
+        logic [2:0]  setting [6][4];
+        string       step_name [6];
+        int          shown [4][2];
+        longint      dropped [4];
+
+        reg_write(ADDR_ACCEPT_LATENCY, 32'd7);
+
+        // Sector 0 alone with an empty station in every word. A host that
+        // writes all ones to enable both lanes sets the veto too, and with
+        // bit 2 written 0 the same words are taken.
+        ones = '{32'hFFFF_FFFF, 32'hFFFF_FFFB};
+        traffic_sectors = 4'b0001;
+        empty_percent   = 100;
+        choose_empty_masks(4);
+        for (int i = 0; i < 2; i++) begin
+            note($sformatf("LANE_ENABLE written %h, every word of sector 0 with an empty station", ones[i]));
+            accept_every = 3;
+            traffic(TRAFFIC_RANDOM, 100);
+            cycles(20);
+            reg_write(lane_address(0), ones[i]);
+            cycles(30);
+            shown = lane_results;
+            cycles(300);
+            for (int l = 0; l < 2; l++) begin
+                bit taken;
+
+                taken = lane_results[0][l] != shown[0][l];
+                if (taken == ones[i][2])
+                    fail($sformatf("sector 0 lane %0d showed %0d results of words with an empty station, LANE_ENABLE %h",
+                                   l, lane_results[0][l] - shown[0][l], ones[i]));
+            end
+            drain();
+            check_counters();
+        end
+        traffic_sectors = 4'b1111;
+
+        // One sector without the veto in the station steps. The sparse
+        // traffic after the full rate lets nearly every word taken reach
+        // the output.
+        setting   = '{'{3'h3, 3'h7, 3'h7, 3'h7}, '{3'h7, 3'h3, 3'h7, 3'h7}, '{3'h7, 3'h7, 3'h3, 3'h7},
+                      '{3'h7, 3'h7, 3'h7, 3'h3}, '{3'h7, 3'h7, 3'h7, 3'h3}, '{3'h5, 3'h6, 3'h7, 3'h3}};
+        step_name = '{"inner stations empty", "middle stations empty", "outer stations empty",
+                      "several stations empty", "sustained collisions", "the peak workload, a lane off in two sectors"};
+        for (int step = 0; step < 6; step++) begin
+            note($sformatf("veto with %s", step_name[step]));
+            choose_empty_masks(step);
+            empty_percent = step < 4 ? 40 : 30;
+            for (int s = 0; s < 4; s++) begin
+                collision_bank[s] = (s + 2) % 4;
+                reg_write(lane_address(s), 32'(setting[step][s]));
+                dropped[s] = vetoed_in(s);
+            end
+            accept_every = 3;
+            traffic(step < 4 ? TRAFFIC_RANDOM : step == 4 ? TRAFFIC_SAME_BANK : TRAFFIC_PEAK, 100);
+            cycles(300);
+            if (step < 4) begin
+                traffic(TRAFFIC_RANDOM, 12);
+                cycles(300);
+            end
+
+            // Every word taken or dropped moves a discard count
+            drain();
+            check_counters();
+            clear_counters();
+            for (int s = 0; s < 4; s++)
+                if (setting[step][s][2] && vetoed_in(s) == dropped[s])
+                    fail($sformatf("no word dropped in sector %0d with the veto set", s));
+        end
+        empty_percent = 0;
+        restore_lanes();
+    endtask
+
+    // ========================================================================
+    // Run: veto_switch
+    // ========================================================================
+
+    // One sector at a time, both lanes ranked on their own banks, every word
+    // with an empty outer station and every table word of those banks at one
+    // momentum class. The best two of a crossing then show the edge at which
+    // the words stopped or started, and each write must resolve to one switch
+    // edge. The writes go from 0x3 to a setting with the veto and back, with
+    // reg_req rising in each crossing phase and each quarter of the core
+    // cycle, as the LANE_ENABLE run places them.
+    task automatic veto_switch_ranked();
+        logic [2:0] dropping [4];
+        bit         placed [3][4];
+        bit         switched [3];
+        int         covered;
+        int         phase;
+        int         quarter;
+
+        dropping = '{3'b111, 3'b110, 3'b101, 3'b100};
+        for (int s = 0; s < 4; s++)
+            for (int b = 0; b < 4; b += 2)
+                for (int i = 0; i < pool_size[s][b]; i++)
+                    write_table_word(s, b, int'(model.lookup_of(s, pool_data[s][b][i]).word), 64'h100);
+        for (int p = 0; p < 3; p++)
+            switched[p] = 1'b0;
+
+        reg_write(ADDR_ACCEPT_LATENCY, 32'd2);
+        accept_every = 3;
+        ranked_lanes = 2'b11;
+        traffic(TRAFFIC_RANKED);
+        for (int s = 0; s < 4; s++) begin
+            note($sformatf("sector %0d: EMPTY_VETO switched with every window word shown", s));
+            traffic_sectors = 1 << s;
+            ranked_rising   = 1'b1;
+            for (int p = 0; p < 3; p++)
+                for (int q = 0; q < 4; q++)
+                    placed[p][q] = 1'b0;
+            covered = 0;
+            cycles(30);
+            for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
+                @(posedge reg_clk);
+                core_position($realtime + reg_period / 2.0, phase, quarter);
+                if (!placed[phase][quarter]) begin
+                    logic [2:0] value;
+                    int         offset;
+
+                    value = ranked_rising ? dropping[(covered / 2) % 4] : 3'b011;
+                    reg_write(lane_address(s), 32'(value));
+                    if (lane_req_phase != phase || lane_req_quarter != quarter)
+                        fail($sformatf("reg_req rose in phase %0d quarter %0d, aimed at phase %0d quarter %0d",
+                                       lane_req_phase, lane_req_quarter, phase, quarter));
+                    placed[phase][quarter] = 1'b1;
+                    covered++;
+                    cycles(40);
+                    offset = switch_offset();
+                    if (offset < 0) begin
+                        fail($sformatf("LANE_ENABLE write %b to sector %0d left more than one switch edge", value, s));
+                    end else begin
+                        switched[edge_phase[(lane_req_edge + offset) % 256]] = 1'b1;
+                        $display("FIGURE veto_ranked_switch_edge_after_req %0d", offset);
+                    end
+
+                    // The next write goes the other way
+                    ranked_rising = !ranked_rising;
+                    cycles(30);
+                end else if (!placed[0][quarter] || !placed[1][quarter] || !placed[2][quarter]) begin
+                    bc0_in_phase(1, 3);
+                    cycles(2);
+                end
+            end
+            if (covered != 12)
+                fail($sformatf("writes to sector %0d placed in %0d of 12 phase and quarter positions", s, covered));
+        end
+        traffic_sectors = 4'b1111;
+        drain();
+        for (int p = 0; p < 3; p++)
+            if (!switched[p])
+                fail($sformatf("no write switched the veto in crossing phase %0d", p));
+    endtask
+
+    // Settings with the veto, some with a lane off as well, and 0x3 between
+    // them, in random, same-bank and peak traffic at full rate
+    task automatic veto_switch();
+        logic [2:0] setting [6];
+        traffic_t   mode [3];
+
+        veto_switch_ranked();
+
+        setting = '{3'b111, 3'b011, 3'b110, 3'b111, 3'b101, 3'b011};
+        mode    = '{TRAFFIC_RANDOM, TRAFFIC_SAME_BANK, TRAFFIC_PEAK};
+        reg_write(ADDR_ACCEPT_LATENCY, 32'd9);
+        choose_empty_masks(4);
+        empty_percent = 40;
+        for (int s = 0; s < 4; s++)
+            collision_bank[s] = 3 - s;
+        for (int step = 0; step < 3; step++) begin
+            note($sformatf("veto switched in traffic %s at full rate", mode[step].name()));
+            accept_every = 3;
+            traffic(mode[step], 100);
+            for (int i = 0; i < 16; i++) begin
+                cycles(rand_range(20, 90));
+                reg_write(lane_address(i % 4), 32'(setting[(i + i / 4) % 6]));
+            end
+            restore_lanes();
+            drain();
+            check_counters();
+            clear_counters();
+        end
+        empty_percent = 0;
+    endtask
+
+    // ========================================================================
+    // Run: veto_resets
+    // ========================================================================
+
+    // A core reset in each core cycle of a LANE_ENABLE write, from before it
+    // is performed to after its reg_ack, then a register-port reset in each
+    // reg_clk cycle of one, then both together, each at its minimum length.
+    // The host repeats every cut write, since it cannot tell whether the
+    // write was performed.
+    task automatic veto_resets();
+        logic [2:0]  setting [5];
+        string       cut_name [3];
+        logic [31:0] data;
+        logic [31:0] old;
+        bit          done;
+        int          performed;
+        int          dropped;
+
+        setting  = '{3'b111, 3'b101, 3'b110, 3'b100, 3'b001};
+        cut_name = '{"core reset", "register-port reset", "core and register-port resets together"};
+        performed = 0;
+        dropped   = 0;
+        choose_empty_masks(4);
+        empty_percent = 30;
+        reg_write(ADDR_ACCEPT_LATENCY, 32'd4);
+
+        for (int cut = 0; cut < 40; cut++) begin
+            int         kind;
+            int         offset;
+            int         sector;
+            logic [2:0] value;
+
+            kind   = cut < 24 ? 0 : cut < 32 ? 1 : 2;
+            offset = cut - (kind == 0 ? 0 : kind == 1 ? 24 : 32);
+            sector = offset % 4;
+            value  = setting[(offset + 2 * kind) % 5];
+            old    = {29'b0, lane_setting[sector]};
+            if (offset == 0)
+                note($sformatf("%s across a LANE_ENABLE write", cut_name[kind]));
+            accept_every = 3;
+            traffic(TRAFFIC_RANDOM, 100);
+            cycles(rand_range(10, 30));
+            fork
+                reg_transfer(1'b1, lane_address(sector), 32'(value), data, done);
+                begin
+                    wait (reg_req === 1'b1);
+                    if (kind == 0) begin
+                        repeat (offset)
+                            @(posedge core_clk);
+                        #(core_period / 4.0);
+                    end else begin
+                        repeat (offset)
+                            @(posedge reg_clk);
+                        #(reg_period / 5.0);
+                    end
+                    if (kind == 2) begin
+                        @(negedge core_clk);
+                        #(core_period / 3.0);
+                    end
+                    if (kind != 1)
+                        core_rst_n = 1'b0;
+                    if (kind != 0)
+                        reg_rst_n = 1'b0;
+                    #100.0;
+                    core_rst_n = 1'b1;
+                    reg_rst_n  = 1'b1;
+                end
+            join
+            if (kind == 0 && !done)
+                fail($sformatf("LANE_ENABLE write across a core reset at offset %0d not acknowledged", offset));
+
+            // Performed or not, so the first access after a register-port
+            // reset reads the old setting or the new one
+            if (kind == 1) begin
+                reg_read(lane_address(sector), data);
+                if (data === 32'(value))
+                    performed++;
+                else if (data === old)
+                    dropped++;
+                else
+                    fail($sformatf("LANE_ENABLE of sector %0d read %h after a write of %h cut by a register-port reset",
+                                   sector, data, value));
+            end
+            reg_write(lane_address(sector), 32'(value));
+            cycles(40);
+            for (int s = 0; s < 4; s++)
+                reg_expect_model(lane_address(s));
+        end
+        $display("FIGURE veto_reg_reset_writes_performed %0d", performed);
+        $display("FIGURE veto_reg_reset_writes_dropped %0d", dropped);
+        drain();
+        check_counters();
+        empty_percent = 0;
+        restore_lanes();
+    endtask
+
+    // ========================================================================
+    // Run: veto_bist
+    // ========================================================================
+
+    task automatic veto_bist();
+        logic [2:0] setting [4];
+        int         shown [4][2];
+        longint     started;
+        longint     run_cycles;
+
+        setting = '{3'b101, 3'b110, 3'b100, 3'b111};
+        choose_empty_masks(4);
+        empty_percent = 30;
+        accept_every  = 3;
+        traffic(TRAFFIC_RANDOM, 100);
+        for (int s = 0; s < 4; s++)
+            reg_write(lane_address(s), 32'(setting[s]));
+        cycles(200);
+
+        // Run from the register port, with traffic, read-backs and a
+        // LANE_ENABLE write that clears the veto in it; the read-backs are
+        // repeated after the run
+        note("BIST run with the veto set and lanes off");
+        drain();
+        started = core_edge;
+        models_bist_start();
+        reg_write(ADDR_MBIST_CTRL, 32'h1);
+        accept_every = 3;
+        traffic(TRAFFIC_RANDOM, 100);
+        cycles(600);
+        for (int round = 0; round < 2; round++) begin
+            for (int s = 0; s < 4; s++)
+                reg_expect(lane_address(s), 32'(setting[s]));
+            if (round == 1)
+                break;
+            setting[3] = 3'b011;
+            reg_write(lane_address(3), 32'(setting[3]));
+            drain();
+            wait_bist_by_register(run_cycles);
+            run_cycles = core_edge - started;
+            if (run_cycles < 10240 || run_cycles > 10240 + 600)
+                fail($sformatf("BIST run took about %0d core cycles, expected 10,240 and a few", run_cycles));
+            set_bist_tables();
+            reg_expect(ADDR_MBIST_STATUS, 32'h4000_0000);
+        end
+
+        // Traffic after the run follows the register
+        note("traffic after the BIST run");
+        build_pools(4);
+        load_pool_tables();
+        accept_every = 3;
+        traffic(TRAFFIC_RANDOM, 100);
+        cycles(30);
+        shown = lane_results;
+        cycles(400);
+        for (int s = 0; s < 4; s++)
+            for (int l = 0; l < 2; l++)
+                if (setting[s][l] && lane_results[s][l] == shown[s][l])
+                    fail($sformatf("no result from enabled sector %0d lane %0d after BIST", s, l));
+        drain();
+        check_counters();
+        empty_percent = 0;
+        restore_lanes();
+    endtask
+
+    // ========================================================================
+    // EMPTY_VETO runs
+    // ========================================================================
+
+    // One step, or all of them for veto_all, each called from here alone
+    task automatic run_veto(string name);
+        bit all;
+
+        all = name == "veto_all";
+        prepare(6);
+        if (all || name == "veto_readback")
+            veto_readback();
+        if (all || name == "veto")
+            veto_drop();
+        if (all || name == "veto_switch")
+            veto_switch();
+        if (all || name == "veto_resets")
+            veto_resets();
+        if (all || name == "veto_bist")
+            veto_bist();
+        print_veto_figures();
+    endtask
+
+    // Random 32-bit LANE_ENABLE writes, so the veto too, and random shares
+    // of words with empty stations
+    task automatic run_veto_random();
+        start_up();
+        randomize_address_registers();
+        build_pools(8);
+        load_pool_tables();
+        choose_empty_masks(4);
+        reg_write(ADDR_ACCEPT_LATENCY, 32'(rand_range(0, 40)));
+        for (int round = 0; round < 12; round++) begin
+            accept_percent = rand_range(0, 40);
+            empty_percent  = rand_range(0, 60);
+            traffic(TRAFFIC_RANDOM, rand_range(50, 100));
+            for (int i = 0; i < 6; i++) begin
+                cycles(rand_range(20, 200));
+                if (chance(30))
+                    bc0_in_phase(rand_range(0, 2), 3);
+                reg_write(lane_address(rand_range(0, 3)), rand32());
+                if (chance(40))
+                    reg_expect_model(lane_address(rand_range(0, 3)));
+            end
+            drain();
+            check_counters();
+            if (chance(50))
+                clear_counters();
+        end
+        for (int s = 0; s < 4; s++)
+            reg_expect_model(lane_address(s));
+        empty_percent = 0;
+        print_veto_figures();
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -3019,20 +3638,25 @@
             end
         end
         case (test_name)
-            "workload":    run_workload();
-            "collisions":  run_collisions();
-            "tables":      run_tables();
-            "resets":      run_resets();
-            "bist":        run_bist();
-            "bc0":         run_bc0();
-            "readout":     run_readout();
-            "random":      run_random();
-            "saturation":  run_saturation();
-            "lane":        run_lane();
-            "lane_random": run_lane_random();
-            default:       fail($sformatf("unknown test %s", test_name));
+            "workload":      run_workload();
+            "collisions":    run_collisions();
+            "tables":        run_tables();
+            "resets":        run_resets();
+            "bist":          run_bist();
+            "bc0":           run_bc0();
+            "readout":       run_readout();
+            "random":        run_random();
+            "saturation":    run_saturation();
+            "lane":          run_lane();
+            "lane_random":   run_lane_random();
+            "veto", "veto_readback", "veto_switch", "veto_resets", "veto_bist", "veto_all":
+                             run_veto(test_name);
+            "veto_random":   run_veto_random();
+            default:         fail($sformatf("unknown test %s", test_name));
         endcase
         cycles(40);
+        if (lane_write_carried)
+            fail($sformatf("LANE_ENABLE write to sector %0d cut by a reset and never repeated", lane_write_sector));
 
         $display("mtp_tb: %0d core edges, %0d register accesses, %0d errors", core_edge, reg_accesses, errors);
         $display("FIGURE cycles %0d", core_edge);
