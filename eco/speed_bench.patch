diff -ruN a/tb/mtp_model_pkg.sv b/tb/mtp_model_pkg.sv
--- a/tb/mtp_model_pkg.sv
+++ b/tb/mtp_model_pkg.sv
@@ -228,6 +228,12 @@
         int           lane_count [4][2];
         int           control_bank [4];
 
+        // Table access of the register port still to take its bank cycle
+        bit           table_access_due;
+        logic [15:0]  table_access_address;
+        bit           table_access_write;
+        logic [31:0]  table_access_data;
+
         // Core edges from reg_req to the latest LANE_ENABLE change in this
         // copy, -1 where copies that switched at other edges were merged
         int           lane_switch_offset;
@@ -313,6 +319,7 @@
                 control_bank[s] = -1;
                 lane_enable[s]  = 3'b011;
             end
+            table_access_due   = 1'b0;
             lane_switch_offset = 0;
             discard_status  = '0;
             discard_unsure  = '0;
@@ -428,6 +435,28 @@
             control_bank[sector] = bank;
         endfunction
 
+        // A table access of the register port, still to take its bank
+        function void table_access(logic [15:0] address, bit write, logic [31:0] data);
+            table_access_due     = 1'b1;
+            table_access_address = address;
+            table_access_write   = write;
+            table_access_data    = data;
+        endfunction
+
+        // The access takes its bank at the next edge, ahead of the lanes'
+        // heads, and a write is performed there. During a BIST run the
+        // access is acknowledged without a bank cycle.
+        function void take_table_access();
+            if (!table_access_due)
+                return;
+            table_access_due = 1'b0;
+            if (bist_active)
+                return;
+            control_request(int'(table_access_address[14:13]), int'(table_access_address[11:10]));
+            if (table_access_write)
+                register_write(table_access_address, table_access_data);
+        endfunction
+
         function lookup_t lookup_of(int sector, logic [71:0] data);
             return address_of(data, eta_threshold[sector], tile_scale[sector]);
         endfunction
@@ -757,13 +786,16 @@
         // ====================================================================
 
         // Whether another copy will predict the same outputs from the next
-        // edge on. Copies differ only in the words that their lanes took, so
-        // the pipes, queues and open crossings are compared. Entries of one
-        // lane are the same word when their capture edges match. Discard
-        // counts are left to absorb().
+        // edge on. Copies differ only in the words that their lanes took and
+        // in the edge at which a table access took its bank, so the pending
+        // access, the pipes, queues and open crossings are compared. Entries
+        // of one lane are the same word when their capture edges match.
+        // Discard counts are left to absorb().
         function bit same_state(mtp_model other);
             if (trig_valid != other.trig_valid || trig_data !== other.trig_data)
                 return 1'b0;
+            if (table_access_due != other.table_access_due)
+                return 1'b0;
             for (int s = 0; s < 4; s++) begin
                 if (lane_enable[s] != other.lane_enable[s])
                     return 1'b0;
diff -ruN a/tb/mtp_tb.sv b/tb/mtp_tb.sv
--- a/tb/mtp_tb.sv
+++ b/tb/mtp_tb.sv
@@ -276,12 +276,14 @@
             lane_write_settling = 1'b0;
             if (lane_write_cut)
                 reopen_lane_window();
+            rearm_table_access();
             model_running = 1'b1;
             output_seen   = 1'b0;
         end else if (model_running) begin
             edge_phase[core_edge % 256] = int'(model.phase);
             record_captures();
             place_lane_write();
+            place_table_access();
             model.step(cand_data, cand_valid, ttc_bc0, ttc_accept);
             foreach (rivals[i])
                 rivals[i].step(cand_data, cand_valid, ttc_bc0, ttc_accept);
@@ -339,6 +341,17 @@
 
     // Crossing phase and quarter of the core cycle at time t, counted on
     // from the latest core edge
+    // A request aimed within a few picoseconds of a core edge can land on
+    // either side of it, depending on which clock's process the simulator
+    // runs first in that time step, so such an aim is not taken.
+    function automatic bit near_core_edge(realtime t);
+        real cycles_ahead;
+
+        cycles_ahead = (t - core_edge_time) / core_period;
+        return (cycles_ahead - $floor(cycles_ahead)) * core_period < 0.01 ||
+               ($ceil(cycles_ahead) - cycles_ahead) * core_period < 0.01;
+    endfunction
+
     function automatic void core_position(realtime t, output int phase, output int quarter);
         real cycles_ahead;
         int  whole;
@@ -561,6 +574,126 @@
     endfunction
 
     // ========================================================================
+    // Table accesses
+    // ========================================================================
+
+    // A table access of the register port takes its bank at one core edge,
+    // after reg_req rises and before reg_ack rises, and the ports bound that
+    // edge no closer. At every edge of the window each copy of the model
+    // still waiting forks a copy that takes the bank there, and at the first
+    // edge after reg_ack rose the copies still waiting are dropped. A core
+    // reset in the window leaves the held access to be performed after it.
+    //
+    // An access that stays unacknowledged far beyond any other has failed
+    // in effect. It is reported and no longer followed, since the copies
+    // that it forks at every edge would slow the run until it timed out.
+    localparam int TABLE_WINDOW_EDGES = 500;
+
+    bit           table_window_open  = 1'b0;
+    longint       table_req_edge     = 0;
+    realtime      table_req_time     = NEVER;
+    realtime      table_ack_time     = NEVER;
+    logic [15:0]  table_held_address = '0;
+    bit           table_held_write   = 1'b0;
+    logic [31:0]  table_held_data    = '0;
+
+    // Figures of the accesses
+    int           table_windows      = 0;
+    int           table_models_max   = 1;
+
+    always @(posedge reg_req)
+        if (!reg_addr[15] && !reg_addr[12]) begin
+            table_window_open  = 1'b1;
+            table_req_edge     = core_edge;
+            table_req_time     = $realtime;
+            table_ack_time     = NEVER;
+            table_held_address = reg_addr;
+            table_held_write   = reg_we;
+            table_held_data    = reg_wdata;
+            model.table_access(reg_addr, reg_we, reg_wdata);
+            foreach (rivals[i])
+                rivals[i].table_access(reg_addr, reg_we, reg_wdata);
+        end
+
+    always @(posedge reg_ack)
+        if (table_window_open && table_ack_time == NEVER)
+            table_ack_time = $realtime;
+
+    // A transfer that a register reset cut may or may not have taken its
+    // bank, so the copies that did not are kept without it
+    always @(negedge reg_req)
+        if (table_window_open && table_ack_time == NEVER)
+            drop_table_access();
+
+    function automatic void drop_table_access();
+        table_window_open = 1'b0;
+        model.table_access_due = 1'b0;
+        foreach (rivals[i])
+            rivals[i].table_access_due = 1'b0;
+    endfunction
+
+    function automatic void rearm_table_access();
+        if (!table_window_open || table_ack_time != NEVER)
+            return;
+        table_req_edge = core_edge;
+        model.table_access(table_held_address, table_held_write, table_held_data);
+    endfunction
+
+    function automatic void fork_table_access(mtp_model original);
+        mtp_model copy;
+
+        if (!original.table_access_due)
+            return;
+        copy = new original;
+        copy.take_table_access();
+        rivals.push_back(copy);
+    endfunction
+
+    // Runs before the models take the words of this edge
+    function automatic void place_table_access();
+        int count;
+
+        if (!table_window_open || core_edge_time <= table_req_time)
+            return;
+        if (core_edge_time > table_ack_time) begin
+            close_table_window();
+            return;
+        end
+        if (core_edge - table_req_edge > TABLE_WINDOW_EDGES) begin
+            fail($sformatf("table access to %h without reg_ack for %0d core edges",
+                           table_held_address, TABLE_WINDOW_EDGES));
+            drop_table_access();
+            return;
+        end
+        count = rivals.size();
+        fork_table_access(model);
+        for (int i = 0; i < count; i++)
+            fork_table_access(rivals[i]);
+        if (rivals.size() + 1 > table_models_max)
+            table_models_max = rivals.size() + 1;
+        if (rivals.size() + 1 > MODELS_MAX) begin
+            fail($sformatf("%0d model copies alive, more than %0d", rivals.size() + 1, MODELS_MAX));
+            rivals.delete();
+        end
+    endfunction
+
+    function automatic void close_table_window();
+        bit kept [$];
+
+        table_window_open = 1'b0;
+        table_windows++;
+        foreach (rivals[i])
+            kept.push_back(!rivals[i].table_access_due);
+        narrow_models(!model.table_access_due, kept);
+        if (model.table_access_due) begin
+            fail($sformatf("table access to %h acknowledged with no copy of the model granted its bank",
+                           table_held_address));
+            model.table_access_due = 1'b0;
+        end
+        merge_models();
+    endfunction
+
+    // ========================================================================
     // Model copies
     // ========================================================================
 
@@ -840,6 +973,7 @@
     int           bc0_phase        = -1;
     int           bc0_minimum_bcid = 3;
     int           bc0_exact_bcid   = -1;
+    bit           bc0_repeat       = 1'b0;
 
     // Scripted cycles, started in a chosen phase
     localparam int SCRIPT_MAX = 64;
@@ -924,7 +1058,7 @@
         if (bc0_phase >= 0 && phase_now == bc0_phase &&
             (bc0_exact_bcid >= 0 ? bcid_now == bc0_exact_bcid : bcid_now >= bc0_minimum_bcid)) begin
             ttc_bc0   = 1'b1;
-            bc0_phase = -1;
+            bc0_phase = bc0_repeat ? rand_range(0, 1) : -1;
         end
 
         ttc_accept = 1'b0;
@@ -2646,6 +2780,116 @@
     endfunction
 
     // ========================================================================
+    // Run: full_queue
+    // ========================================================================
+
+    // Both lanes of every sector on one bank, a ttc_bc0 in phase 0 or 1 as
+    // often as it is taken, and table reads of the contended banks back to
+    // back. Each read takes a cycle of its bank from both heads, and with
+    // the crossings shortened a lane-1 queue then holds QUEUE_DEPTH live
+    // entries when a candidate arrives. Every sector must count such
+    // discards in FULL1 and show them in DISCARD_STATUS.
+    //
+    // The ports leave each read's bank cycle to one of some twenty edges,
+    // and copies of the model that took it at different edges merge with
+    // their counts widened. The counters are therefore read, with the
+    // traffic stopped, after each round of reads, which narrows the copies
+    // to the counts that the design shows.
+    localparam int FULL_QUEUE_ROUNDS = 8;
+    localparam int FULL_QUEUE_READS  = 20;
+
+    task automatic run_full_queue();
+        logic [31:0] data;
+        logic [7:0]  status_seen;
+        longint      full_total;
+        int          reads [4];
+
+        prepare(6);
+        reg_write(ADDR_ACCEPT_LATENCY, 32'd6);
+        clear_counters();
+        check_counters();
+        for (int s = 0; s < 4; s++) begin
+            collision_bank[s] = (s + 2) % 4;
+            reads[s] = 0;
+        end
+        status_seen      = '0;
+        table_windows    = 0;
+        table_models_max = 1;
+
+        for (int round = 0; round < FULL_QUEUE_ROUNDS; round++) begin
+
+            // Contended traffic with shortened crossings
+            accept_every     = 4;
+            accept_countdown = 1;
+            bc0_minimum_bcid = 3;
+            bc0_exact_bcid   = -1;
+            bc0_repeat       = 1'b1;
+            bc0_phase        = rand_range(0, 1);
+            traffic(TRAFFIC_SAME_BANK);
+            cycles(30);
+
+            // Reads of the contended banks, a random sector each, some a
+            // register clock later so that their bank cycles fall at every
+            // offset from the shortened crossings
+            for (int i = 0; i < FULL_QUEUE_READS; i++) begin
+                int sector;
+                int bank;
+                int word;
+
+                sector = rand_range(0, 3);
+                bank   = collision_bank[sector];
+                word   = int'(model.lookup_of(sector, pool_data[sector][bank][rand_range(0, pool_size[sector][bank] - 1)]).word);
+                reg_expect_model(table_address(sector, bank, word, rand_range(0, 1)));
+                reads[sector]++;
+                if (chance(40))
+                    @(negedge reg_clk);
+            end
+
+            // Every counter and DISCARD_STATUS against the model, then the
+            // status cleared for the next round
+            bc0_repeat = 1'b0;
+            bc0_phase  = -1;
+            drain();
+            check_counters();
+            status_seen |= model.discard_status;
+            reg_write(ADDR_DISCARD_STATUS, 32'hFF);
+        end
+
+        // FULL1 of every sector, and its full bit in some round
+        full_total = 0;
+        for (int s = 0; s < 4; s++) begin
+            reg_read(sector_address(s, REG_FULL + 1), data);
+            $display("full_queue: sector %0d, %0d reads of bank %0d, FULL1 %0d",
+                     s, reads[s], collision_bank[s], data);
+            full_total += data;
+            if (data == 0)
+                fail($sformatf("no full-queue discard in sector %0d lane 1", s));
+        end
+        if (status_seen[7:4] !== 4'hF)
+            fail($sformatf("DISCARD_STATUS over the rounds %h, without the full bit of every sector", status_seen));
+        print_figure("full_queue_discards", real'(full_total));
+        $display("FIGURE full_queue_read_windows %0d", table_windows);
+        $display("FIGURE full_queue_model_copies_max %0d", table_models_max);
+
+        // The other counters cleared with FULL1 kept, then FULL1 alone.
+        // clear_counters() writes FULL1 last, so it would not show a FULL1
+        // that a write to another counter clears.
+        for (int s = 0; s < 4; s++)
+            for (int offset = REG_STALE; offset < REG_FULL + 1; offset++)
+                reg_write(sector_address(s, offset), '0);
+        check_counters();
+        for (int s = 0; s < 4; s++)
+            reg_write(sector_address(s, REG_FULL + 1), '0);
+        check_counters();
+
+        // Cleared, and nothing counted without traffic
+        clear_counters();
+        cycles(20);
+        check_counters();
+        reg_expect(ADDR_DISCARD_STATUS, 32'h0);
+    endtask
+
+    // ========================================================================
     // Run: random
     // ========================================================================
 
@@ -2959,6 +3203,8 @@
         covered = 0;
         for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
             @(posedge reg_clk);
+            if (near_core_edge($realtime + reg_period / 2.0))
+                continue;
             core_position($realtime + reg_period / 2.0, phase, quarter);
             if (!placed[phase][quarter]) begin
                 int         sector;
@@ -3324,6 +3570,8 @@
             cycles(30);
             for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
                 @(posedge reg_clk);
+                if (near_core_edge($realtime + reg_period / 2.0))
+                    continue;
                 core_position($realtime + reg_period / 2.0, phase, quarter);
                 if (!placed[phase][quarter]) begin
                     logic [2:0] value;
@@ -3652,6 +3900,7 @@
             "veto", "veto_readback", "veto_switch", "veto_resets", "veto_bist", "veto_all":
                              run_veto(test_name);
             "veto_random":   run_veto_random();
+            "full_queue":    run_full_queue();
             default:         fail($sformatf("unknown test %s", test_name));
         endcase
         cycles(40);
