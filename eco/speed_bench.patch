diff -ruN a/tb/mtp_model_pkg.sv b/tb/mtp_model_pkg.sv
--- a/tb/mtp_model_pkg.sv
+++ b/tb/mtp_model_pkg.sv
@@ -218,6 +218,7 @@
         // Crossing counter, as seen in the cycle before the next edge
         int unsigned  phase;
         int unsigned  bcid;
+        bit           bc0_guard;
         int           serial;
         crossing_t    crossings [CROSSING_SLOTS];
 
@@ -228,6 +229,12 @@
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
@@ -313,6 +320,7 @@
                 control_bank[s] = -1;
                 lane_enable[s]  = 3'b011;
             end
+            table_access_due   = 1'b0;
             lane_switch_offset = 0;
             discard_status  = '0;
             discard_unsure  = '0;
@@ -322,6 +330,7 @@
             edge_count      = 0;
             phase           = 0;
             bcid            = 0;
+            bc0_guard       = 1'b0;
             serial          = -1;
             for (int c = 0; c < CROSSING_SLOTS; c++)
                 crossings[c].used = 1'b0;
@@ -428,6 +437,28 @@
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
@@ -463,6 +494,7 @@
         function void step(logic [71:0] cand_data [8], logic cand_valid [8], bit bc0, bit accept);
             bit          write_edge;
             bit          read_slot;
+            bit          bc0_taken;
             int unsigned cycle_phase;
             int unsigned cycle_bcid;
 
@@ -531,10 +563,15 @@
                 last_write_edge = edge_count;
 
             // Crossing counter for the next cycle
-            if (edge_count == COUNTER_START) begin
-                phase = 0;
-                bcid  = 0;
-            end else if (bc0 && cycle_bcid > 2) begin
+            // A ttc_bc0 in the three crossings after a taken one is ignored.
+            // The first edge of the counter takes one as well, since the
+            // guard starts clear after reset.
+            bc0_taken = bc0 && !bc0_guard;
+            if (bc0_taken)
+                bc0_guard = 1'b1;
+            else if (cycle_phase == 2 && cycle_bcid == 2)
+                bc0_guard = 1'b0;
+            if (edge_count == COUNTER_START || bc0_taken) begin
                 phase = 0;
                 bcid  = 0;
             end else if (cycle_phase == 2) begin
@@ -757,13 +794,18 @@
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
+            if (bc0_guard != other.bc0_guard)
+                return 1'b0;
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
 
@@ -840,6 +973,11 @@
     int           bc0_phase        = -1;
     int           bc0_minimum_bcid = 3;
     int           bc0_exact_bcid   = -1;
+    bit           bc0_repeat       = 1'b0;
+
+    // Orbit signal from a fixed core edge after reset, once an orbit
+    localparam longint ORBIT_CYCLES = 3 * ORBIT_LENGTH;
+    longint       bc0_orbit_edge   = -1;
 
     // Scripted cycles, started in a chosen phase
     localparam int SCRIPT_MAX = 64;
@@ -924,8 +1062,11 @@
         if (bc0_phase >= 0 && phase_now == bc0_phase &&
             (bc0_exact_bcid >= 0 ? bcid_now == bc0_exact_bcid : bcid_now >= bc0_minimum_bcid)) begin
             ttc_bc0   = 1'b1;
-            bc0_phase = -1;
+            bc0_phase = bc0_repeat ? rand_range(0, 1) : -1;
         end
+        if (bc0_orbit_edge >= 0 && model_running && model.edge_count >= bc0_orbit_edge &&
+            (model.edge_count - bc0_orbit_edge) % ORBIT_CYCLES == 0)
+            ttc_bc0 = 1'b1;
 
         ttc_accept = 1'b0;
         if (accept_request) begin
@@ -1231,7 +1372,6 @@
 
     tap_state_t   tap_state = TAP_RESET;
     bit           tap_busy  = 1'b0;
-    int           tck_since_trst = 0;
     int           trst_count = 0;
 
     always @(negedge trst_n)
@@ -1258,18 +1398,15 @@
         endcase
     endfunction
 
-    // State tracker, and tdo at 0 outside the shift states. The TAP stays
-    // in Test-Logic-Reset for the two edges of its reset synchronizer.
+    // State tracker, and tdo at 0 outside the shift states. The TAP
+    // follows tms from the first rising tck edge after trst_n rises.
     always @(posedge tck or negedge trst_n) begin
         if (!trst_n) begin
-            tap_state      <= TAP_RESET;
-            tck_since_trst <= 0;
+            tap_state <= TAP_RESET;
         end else begin
-            if (tck_since_trst > 2 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
+            if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
                 fail($sformatf("tdo %b outside Shift-DR and Shift-IR", tdo));
-            if (tck_since_trst >= 2)
-                tap_state <= tap_next(tap_state, tms);
-            tck_since_trst <= tck_since_trst + 1;
+            tap_state <= tap_next(tap_state, tms);
         end
     end
 
@@ -1287,17 +1424,38 @@
         data_out = tdo;
     endtask
 
-    // Run-Test/Idle from the first cycle after trst_n, held through the
-    // TAP's reset synchronizer
+    // Run-Test/Idle one clock after trst_n
     task automatic tap_idle_after_reset();
         logic ignored;
 
         scan_mark = trst_count;
-        repeat (3)
-            tap_clock(1'b0, 1'b0, ignored);
+        tap_clock(1'b0, 1'b0, ignored);
+        #1;
+        if (tap_state != TAP_IDLE)
+            fail("TAP not in Run-Test/Idle one clock after trst_n");
+    endtask
+
+    // IDCODE read from the first rising tck edge after trst_n, which rises
+    // half a tck period before it with tms at 1 (IEEE 1149.1 reset release)
+    task automatic tap_idcode_after_release();
+        logic [31:0] data;
+
+        @(negedge tck);
+        tms    = 1'b1;
+        trst_n = 1'b0;
+        repeat (2)
+            @(negedge tck);
+        trst_n = 1'b1;
+        tms    = 1'b0;
+        scan_mark = trst_count;
+        @(posedge tck);
         #1;
         if (tap_state != TAP_IDLE)
-            fail("TAP not in Run-Test/Idle three clocks after trst_n");
+            fail("TAP tracker not in Run-Test/Idle at the first tck edge after trst_n");
+        tap_scan_dr(32, 32'hFFFF_FFFF, data);
+        if (data !== TAP_IDCODE)
+            fail($sformatf("IDCODE %h from the first tck edge after trst_n, expected %h", data, TAP_IDCODE));
+        tap_reset_by_tms();
     endtask
 
     task automatic tap_reset_by_tms();
@@ -2128,6 +2286,134 @@
         reg_expect(ADDR_MBIST_STATUS, 0);
     endtask
 
+    // Request fields held across a reset, and the write that a host may
+    // put in them once it has seen reg_ack
+    localparam logic [15:0] HELD_ADDRESS    = 16'h1003;
+    localparam logic [31:0] HELD_DATA       = 32'h0000_0C27;
+    localparam logic [15:0] CHANGED_ADDRESS = 16'h300D;
+    localparam logic [31:0] CHANGED_DATA    = 32'h0000_E51A;
+    localparam real         HELD_DELAYS [4] = '{3.0, 16.0, 29.0, 40.0};
+
+    task automatic reg_wait_ack(logic level, string what);
+        int waited;
+
+        waited = 0;
+        do begin
+            @(posedge reg_clk);
+            waited++;
+        end while (reg_ack !== level && waited < 4000);
+        if (reg_ack !== level)
+            fail($sformatf("reg_ack not %b %s", level, what));
+    endtask
+
+    // A host that keeps reg_req high after reg_ack, while a core or register
+    // reset starts delay ns after reg_ack rose. It lowers reg_req hold
+    // reg_clk cycles after the reset ends, then reads ID. The request must
+    // not be taken again once the host has seen its reg_ack. A register
+    // reset that clears reg_ack before the host sees it leaves the write to
+    // be performed again.
+    task automatic answered_request_across_reset(bit core, bit changed, real delay, int hold);
+        logic [31:0] data;
+        bit          reset_over;
+
+        reg_waiting++;
+        while (reg_busy)
+            @(posedge reg_clk);
+        reg_waiting--;
+        reg_busy   = 1'b1;
+        reset_over = 1'b0;
+        fork
+            begin
+                @(negedge reg_clk);
+                reg_we    = 1'b1;
+                reg_addr  = HELD_ADDRESS;
+                reg_wdata = HELD_DATA;
+                reg_req   = 1'b1;
+                reg_wait_ack(1'b1, "for the held write");
+                models_register_write(HELD_ADDRESS, HELD_DATA);
+                if (changed) begin
+                    @(negedge reg_clk);
+                    reg_addr  = CHANGED_ADDRESS;
+                    reg_wdata = CHANGED_DATA;
+                end
+                wait (reset_over);
+                repeat (hold)
+                    @(negedge reg_clk);
+                reg_req = 1'b0;
+                reg_wait_ack(1'b0, "after the held write");
+                @(negedge reg_clk);
+                reg_we    = 1'b0;
+                reg_addr  = ADDR_ID;
+                reg_wdata = '0;
+                reg_req   = 1'b1;
+                reg_wait_ack(1'b1, "for the ID read");
+                data = reg_rdata;
+                @(negedge reg_clk);
+                reg_req = 1'b0;
+                reg_wait_ack(1'b0, "after the ID read");
+            end
+            begin
+                @(posedge reg_ack);
+                #(delay);
+                if (core)
+                    core_rst_n = 1'b0;
+                else
+                    reg_rst_n = 1'b0;
+                #100.0;
+                core_rst_n = 1'b1;
+                reg_rst_n  = 1'b1;
+                reset_over = 1'b1;
+            end
+        join
+        reg_accesses += 2;
+        reg_busy = 1'b0;
+        if (data !== DESIGN_ID)
+            fail($sformatf("ID read %h after a %s reset %0.0f ns after reg_ack, fields %s, reg_req held %0d cycles",
+                           data, core ? "core" : "register", delay, changed ? "changed" : "kept", hold));
+        if (core)
+            wait_core_running();
+
+        // Values left by a repeated access are put back, so that the next
+        // case fails on its own
+        reg_read(CHANGED_ADDRESS, data);
+        if (data !== 32'h4040) begin
+            fail($sformatf("register %h read %h after the held write, expected 00004040", CHANGED_ADDRESS, data));
+            reg_write(CHANGED_ADDRESS, 32'h4040);
+        end
+        reg_read(HELD_ADDRESS, data);
+        if (data !== (core ? 32'(512 * 4) : HELD_DATA))
+            fail($sformatf("register %h read %h after the held write, expected %h", HELD_ADDRESS, data,
+                           core ? 32'(512 * 4) : HELD_DATA));
+        if (!core || data !== 32'(512 * 4))
+            reg_write(HELD_ADDRESS, 32'(512 * 4));
+    endtask
+
+    // A held write not yet acknowledged when a core reset comes is performed
+    // after it, so its value outlives the reset
+    task automatic unanswered_request_across_core_reset(int offset);
+        logic [31:0] data;
+        bit          done;
+
+        fork
+            reg_transfer(1'b1, CHANGED_ADDRESS, CHANGED_DATA, data, done);
+            begin
+                wait (reg_req === 1'b1);
+                repeat (offset)
+                    @(posedge reg_clk);
+                #(reg_period / 5.0);
+                core_rst_n = 1'b0;
+                #100.0;
+                core_rst_n = 1'b1;
+            end
+        join
+        if (!done)
+            fail($sformatf("write held across a core reset at offset %0d not acknowledged", offset));
+        models_register_write(CHANGED_ADDRESS, CHANGED_DATA);
+        wait_core_running();
+        reg_expect(CHANGED_ADDRESS, CHANGED_DATA);
+        reg_write(CHANGED_ADDRESS, 32'h4040);
+    endtask
+
     task automatic run_resets();
         logic [63:0] old_value;
         logic [63:0] new_value;
@@ -2148,6 +2434,17 @@
         tap_reset_in_traffic(100.0);
         reg_reset_in_test_mode();
 
+        // Register bridge: a request held through a reset after reg_ack,
+        // and one held through a core reset before it
+        note("request held through a reset after reg_ack");
+        drain();
+        for (int core = 0; core < 2; core++)
+            foreach (HELD_DELAYS[i])
+                for (int hold = 1; hold < 8; hold += 3)
+                    answered_request_across_reset(core, (i + hold) % 2, HELD_DELAYS[i], hold);
+        for (int offset = 0; offset < 4; offset++)
+            unanswered_request_across_core_reset(offset);
+
         // From random start states, alone and together
         note("resets from random start states");
         for (int i = 0; i < 3; i++) begin
@@ -2249,6 +2546,7 @@
         int          polls;
 
         prepare(4);
+        tap_idcode_after_release();
         tap_instruction(IR_IDCODE);
         tap_check_idcode();
         tap_instruction(IR_BYPASS);
@@ -2434,29 +2732,103 @@
         wait_bc0();
     endtask
 
-    // A ttc_bc0 while the crossing number is below three is ignored
-    task automatic bc0_ignored(int bcid, int phase);
+    // A ttc_bc0 in one phase of one crossing; returns the edge after reset
+    // that samples it
+    task automatic bc0_at(int bcid, int phase, output longint sampled);
         wait_bc0();
         bc0_exact_bcid = bcid;
         bc0_phase      = phase;
         wait_bc0();
         bc0_exact_bcid = -1;
+        sampled = model.edge_count + 1;
     endtask
 
-    task automatic run_bc0();
-        int empty_crossings;
+    // A taken ttc_bc0, seen at the pins: the crossing that it cut is output
+    // with its own number, and the next crossing output, 22 cycles after
+    // the cycle that follows the ttc_bc0, is crossing 0
+    task automatic expect_orbit_start(longint sampled, int phase, int bcid);
+        while (model.edge_count < sampled + OUTPUT_DELAY - phase)
+            @(cycle_done);
+        if (trig_valid !== 1'b1 || trig_bcid !== 12'(bcid))
+            fail($sformatf("ttc_bc0 at edge %0d after reset, in phase %0d of crossing %0d: trig_valid %b trig_bcid %0d at edge %0d, expected crossing %0d",
+                           sampled, phase, bcid, trig_valid, trig_bcid, model.edge_count, bcid));
+        while (model.edge_count < sampled + OUTPUT_DELAY + 1)
+            @(cycle_done);
+        if (trig_valid !== 1'b1 || trig_bcid !== 12'd0)
+            fail($sformatf("ttc_bc0 at edge %0d after reset, in phase %0d of crossing %0d: trig_valid %b trig_bcid %0d at edge %0d, expected crossing 0",
+                           sampled, phase, bcid, trig_valid, trig_bcid, model.edge_count));
+    endtask
 
-        prepare(4);
-        reg_write(ADDR_ACCEPT_LATENCY, 32'd4);
+    task automatic core_reset_for_bc0();
+        core_reset();
+        while (core_in_reset)
+            @(cycle_done);
+    endtask
+
+    // First ttc_bc0 after a core reset, in crossing 2 and then once an
+    // orbit. The one at the orbit's end is taken too, and the guard that it
+    // starts ignores the next two.
+    task automatic bc0_orbit_after_reset();
+        longint sampled;
 
-        // Ignored in the first three crossings after a core reset
         traffic(TRAFFIC_RANDOM, 90);
+        accept_every = 3;
         core_reset();
+        bc0_orbit_edge = 8;
         while (core_in_reset)
             @(cycle_done);
-        bc0_ignored(0, 1);
-        bc0_ignored(1, 2);
-        bc0_ignored(2, 0);
+        expect_orbit_start(9, 0, 2);
+        cycles(60);
+        traffic(TRAFFIC_RANDOM, 15);
+        accept_every = 0;
+        while (model.edge_count < 9 + ORBIT_CYCLES - 60)
+            @(cycle_done);
+        traffic(TRAFFIC_RANDOM, 100);
+        accept_every = 3;
+        fork
+            expect_orbit_start(9 + ORBIT_CYCLES, 2, ORBIT_LENGTH - 1);
+            begin
+                while (model.edge_count < 9 + ORBIT_CYCLES)
+                    @(cycle_done);
+                bc0_orbit_edge = -1;
+                bc0_at(0, 2, sampled);
+                bc0_at(2, 1, sampled);
+            end
+        join
+        cycles(30);
+    endtask
+
+    task automatic run_bc0();
+        int     empty_crossings;
+        int     phase;
+        longint sampled;
+
+        prepare(4);
+        reg_write(ADDR_ACCEPT_LATENCY, 32'd4);
+
+        // The first ttc_bc0 after a core reset is taken in crossings 0 to
+        // 2, and the next ones are ignored up to the end of crossing 2
+        note("first ttc_bc0 after a core reset");
+        bc0_orbit_after_reset();
+        traffic(TRAFFIC_RANDOM, 90);
+        core_reset_for_bc0();
+        bc0_at(0, 1, sampled);
+        fork
+            automatic longint taken = sampled;
+            expect_orbit_start(taken, 1, 0);
+        join_none
+        bc0_at(1, 2, sampled);
+        bc0_at(2, 0, sampled);
+        cycles(30);
+        core_reset_for_bc0();
+        phase = rand_range(0, 2);
+        bc0_at(1, phase, sampled);
+        fork
+            automatic longint taken = sampled;
+            automatic int     cut   = phase;
+            expect_orbit_start(taken, cut, 1);
+        join_none
+        bc0_at(2, 2, sampled);
         cycles(30);
 
         // Each phase, with candidates in every surrounding crossing
@@ -2477,19 +2849,23 @@
             fail($sformatf("%0d crossings without candidates around a ttc_bc0", empty_crossings));
         // Back to back, the second within three crossings and ignored
         bc0_in_phase(1, 3);
-        bc0_ignored(1, 1);
+        bc0_at(1, 1, sampled);
         bc0_in_phase(2, 3);
         cycles(60);
 
-        // Across the orbit wrap, where a ttc_bc0 is again ignored
+        // Across the orbit wrap with no ttc_bc0, after which one is taken
         traffic(TRAFFIC_RANDOM, 15);
         accept_every = 0;
         while (!(model.bcid == 3560))
             @(cycle_done);
         traffic(TRAFFIC_RANDOM, 100);
         accept_every = 3;
-        bc0_ignored(0, 2);
-        bc0_ignored(2, 1);
+        bc0_at(0, 2, sampled);
+        fork
+            automatic longint taken = sampled;
+            expect_orbit_start(taken, 2, 0);
+        join_none
+        bc0_at(2, 1, sampled);
         cycles(30);
         bc0_in_phase(1, 3);
         cycles(60);
@@ -2646,6 +3022,236 @@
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
+    // Run: tap_status
+    // ========================================================================
+
+    // MBIST_STATUS captured through the TAP at one tck edge around the start
+    // of each BIST run and one around its end, the edge swept from run to
+    // run across both windows. Every capture must show a status that the
+    // core held: (running, done, fail) of 000, 1x0, or 01 with the flags
+    // that the run left. The windows hold failing macros only with a memory
+    // fault, which the status-crossing check supplies together with
+    // synchronizers that resolve late, so the run is not a sign-off run.
+    localparam int     STATUS_OFFSETS   = 8;
+    localparam int     STATUS_PASSES    = 2;
+    localparam longint STATUS_RUN_EDGES = 10240 + 9;
+    localparam real    STATUS_LEAD      = 400.0;
+
+    // Capture edge at the first rising tck edge from target on, from
+    // Run-Test/Idle with MBIST_STATUS the instruction
+    task automatic tap_status_at(realtime target, output logic [19:0] status, output realtime captured);
+        logic [31:0] data;
+
+        do
+            @(posedge tck);
+        while ($realtime + 3.0 * tck_period < target);
+        captured = $realtime + 3.0 * tck_period;
+        tap_scan_dr(20, '0, data);
+        status = data[19:0];
+    endtask
+
+    function automatic bit status_held(logic [19:0] status, logic [17:0] flags);
+        if (status[19])
+            return status[17:0] == '0;
+        if (status[18])
+            return status[17:0] == flags;
+        return status[17:0] == '0;
+    endfunction
+
+    task automatic run_tap_status();
+        logic [17:0] flags;
+        logic [17:0] flags_before;
+        logic [31:0] data;
+        int          starts_before;
+        int          starts_after;
+        int          ends_before;
+        int          ends_after;
+        int          runs;
+
+        start_up();
+        drain();
+        tap_instruction(IR_MBIST_STATUS);
+        flags_before  = '0;
+        starts_before = 0;
+        starts_after  = 0;
+        ends_before   = 0;
+        ends_after    = 0;
+        runs          = 0;
+
+        for (int pass = 0; pass < STATUS_PASSES; pass++)
+            for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+                realtime     start_time;
+                realtime     captured [2];
+                logic [19:0] status [2];
+                int          polls;
+
+                // Register write at start_time, captures offset tck periods
+                // after it and after the nominal end
+                start_time = $realtime + STATUS_LEAD;
+                models_bist_start();
+                fork
+                    begin
+                        #(start_time - $realtime);
+                        reg_write(ADDR_MBIST_CTRL, 32'h1);
+                    end
+                    tap_status_at(start_time + offset * tck_period, status[0], captured[0]);
+                join
+                tap_status_at(start_time + STATUS_RUN_EDGES * core_period + offset * tck_period,
+                              status[1], captured[1]);
+                polls = 0;
+                do begin
+                    reg_read(ADDR_MBIST_STATUS, data);
+                    polls++;
+                end while (data[31] && polls < 100);
+                set_bist_tables();
+                flags = data[17:0];
+                runs++;
+                $display("tap_status: run %0d, offset %0d: start %h at %0.1f ns, end %h at %0.1f ns, MBIST_STATUS %h",
+                         runs, offset, status[0], captured[0] - start_time, status[1],
+                         captured[1] - start_time - STATUS_RUN_EDGES * core_period, data);
+                if (data[31:30] !== 2'b01)
+                    fail($sformatf("MBIST_STATUS %h after run %0d", data, runs));
+                if (flags == '0)
+                    fail("no macro failed its BIST run, so the captures show nothing");
+                if (runs > 1 && flags !== flags_before)
+                    fail($sformatf("fail flags %h after run %0d, %h after the one before", flags, runs, flags_before));
+
+                // Each capture against the status held on its side of the change
+                if (!status_held(status[0], flags_before))
+                    fail($sformatf("TAP MBIST_STATUS %h at the start of run %0d, offset %0d, a status the core never held (flags before %h)",
+                                   status[0], runs, offset, flags_before));
+                if (!status_held(status[1], flags))
+                    fail($sformatf("TAP MBIST_STATUS %h at the end of run %0d, offset %0d, a status the core never held (flags %h)",
+                                   status[1], runs, offset, flags));
+                if (status[0][19])
+                    starts_after++;
+                else
+                    starts_before++;
+                if (status[1][19])
+                    ends_before++;
+                else if (status[1][18])
+                    ends_after++;
+                flags_before = flags;
+            end
+
+        // The sweep must cross both changes
+        $display("FIGURE tap_status_captures %0d", 2 * runs);
+        if (starts_before == 0 || starts_after == 0 || ends_before == 0 || ends_after == 0)
+            fail($sformatf("captures do not cross the changes: %0d before and %0d after the starts, %0d before and %0d after the ends",
+                           starts_before, starts_after, ends_before, ends_after));
+    endtask
+
+    // ========================================================================
     // Run: random
     // ========================================================================
 
@@ -2959,6 +3565,8 @@
         covered = 0;
         for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
             @(posedge reg_clk);
+            if (near_core_edge($realtime + reg_period / 2.0))
+                continue;
             core_position($realtime + reg_period / 2.0, phase, quarter);
             if (!placed[phase][quarter]) begin
                 int         sector;
@@ -3324,6 +3932,8 @@
             cycles(30);
             for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
                 @(posedge reg_clk);
+                if (near_core_edge($realtime + reg_period / 2.0))
+                    continue;
                 core_position($realtime + reg_period / 2.0, phase, quarter);
                 if (!placed[phase][quarter]) begin
                     logic [2:0] value;
@@ -3652,6 +4262,8 @@
             "veto", "veto_readback", "veto_switch", "veto_resets", "veto_bist", "veto_all":
                              run_veto(test_name);
             "veto_random":   run_veto_random();
+            "full_queue":    run_full_queue();
+            "tap_status":    run_tap_status();
             default:         fail($sformatf("unknown test %s", test_name));
         endcase
         cycles(40);
