// ============================================================================
// mtp_tb.sv   self-checking top-level testbench of Lenana-MTP
// ============================================================================

`timescale 1ns/1ps

module mtp_tb;

    import mtp_model_pkg::*;

    // ========================================================================
    // Clocks
    // ========================================================================

    real          core_period = 8.3167;
    real          reg_period  = 25.0;
    real          tck_period  = 50.0;
    logic         core_clk    = 1'b0;
    logic         reg_clk     = 1'b0;
    logic         tck         = 1'b0;

    // The register and test clocks start off the core clock's edges
    initial begin
        if ($value$plusargs("period_ns=%f", core_period) == 0)
            core_period = 8.3167;
        forever
            #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever
            #(reg_period / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        #7.3;
        forever
            #(tck_period / 2.0) tck = ~tck;
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         core_rst_n = 1'b1;
    logic         reg_rst_n  = 1'b1;
    logic         trst_n     = 1'b1;

    logic [71:0]  cand_data [8];
    logic         cand_valid [8];

    logic [127:0] trig_data;
    logic         trig_valid;
    logic [11:0]  trig_bcid;
    logic [127:0] ro_data;
    logic         ro_valid;
    logic [11:0]  ro_bcid;

    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [15:0]  reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         ttc_bc0    = 1'b0;
    logic         ttc_accept = 1'b0;

    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;

    logic         scan_en   = 1'b0;
    logic         test_mode = 1'b0;
    logic [19:0]  scan_in   = '0;
    logic [19:0]  scan_out;

    initial
        for (int i = 0; i < 8; i++) begin
            cand_data[i]  = '0;
            cand_valid[i] = 1'b0;
        end

    mtp_top dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .tck         (tck),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .trst_n      (trst_n),
        .cand0_data  (cand_data[0]),
        .cand0_valid (cand_valid[0]),
        .cand1_data  (cand_data[1]),
        .cand1_valid (cand_valid[1]),
        .cand2_data  (cand_data[2]),
        .cand2_valid (cand_valid[2]),
        .cand3_data  (cand_data[3]),
        .cand3_valid (cand_valid[3]),
        .cand4_data  (cand_data[4]),
        .cand4_valid (cand_valid[4]),
        .cand5_data  (cand_data[5]),
        .cand5_valid (cand_valid[5]),
        .cand6_data  (cand_data[6]),
        .cand6_valid (cand_valid[6]),
        .cand7_data  (cand_data[7]),
        .cand7_valid (cand_valid[7]),
        .trig_data   (trig_data),
        .trig_valid  (trig_valid),
        .trig_bcid   (trig_bcid),
        .ro_data     (ro_data),
        .ro_valid    (ro_valid),
        .ro_bcid     (ro_bcid),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .ttc_bc0     (ttc_bc0),
        .ttc_accept  (ttc_accept),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Reporting and random numbers
    // ========================================================================

    int           errors = 0;
    string        test_name = "workload";
    int           seed = 1;
    longint unsigned random_state;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("[%0d ns] ERROR %s", $time, message);
    endfunction

    function automatic void expect_equal(longint actual, longint expected, string what);
        if (actual != expected)
            fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, actual));
    endfunction

    // xorshift64, the same sequence in every simulator
    function automatic int unsigned rand32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return rand_range(0, 99) < percent;
    endfunction

    // ========================================================================
    // Model and core-edge bookkeeping
    // ========================================================================

    mtp_model     model = new();

    longint       core_edge        = 0;
    bit           core_in_reset    = 1'b1;
    longint       reset_low_edge   = 0;
    bit           model_running    = 1'b0;
    bit           output_seen      = 1'b0;
    logic [127:0] last_trig_data;
    logic [11:0]  last_trig_bcid;

    event         cycle_done;

    // Measurement window
    bit           measuring        = 1'b0;
    longint       sent_count       = 0;
    int           max_latency      = 0;
    logic [31:0]  latency_word [64][8];
    longint       latency_edge [64][8];

    // Grants at the last allowed edge, per sector and lane
    int           last_edge_grants [4][2];

    always @(posedge core_clk) begin
        core_edge++;
        if (!core_rst_n) begin
            if (!core_in_reset) begin
                core_in_reset  = 1'b1;
                reset_low_edge = core_edge;
                model_running  = 1'b0;
            end
        end else if (core_in_reset) begin
            core_in_reset = 1'b0;
            model.core_reset();
            model_running = 1'b1;
            output_seen   = 1'b0;
        end else if (model_running) begin
            record_captures();
            model.step(cand_data, cand_valid, ttc_bc0, ttc_accept);
            for (int s = 0; s < 4; s++)
                for (int l = 0; l < 2; l++)
                    if (model.grant_slack[s][l] == 0)
                        last_edge_grants[s][l]++;
        end
    end

    // Candidates taken at this edge, with the word that each should give
    function automatic void record_captures();
        int slot;

        slot = int'(core_edge % 64);
        for (int link = 0; link < 8; link++) begin
            latency_edge[slot][link] = -1;
            if (!measuring || !cand_valid[link] || model.edge_count + 1 < FIRST_CAPTURE || model.bist_active)
                continue;
            latency_word[slot][link] = model.predict(link / 2, link % 2, cand_data[link]);
            latency_word[slot][link][30:29] = 2'(link / 2);
            latency_edge[slot][link] = core_edge;
            sent_count++;
        end
    endfunction

    // The newest candidate that gives each shown result
    function automatic void measure_latency();
        int latency;

        for (int k = 0; k < 4; k++) begin
            if (!trig_data[32 * k + 31])
                continue;
            latency = -1;
            for (int age = 0; age < 64 && latency < 0; age++) begin
                int slot;

                slot = int'((core_edge - age + 64) % 64);
                for (int link = 0; link < 8; link++)
                    if (latency_edge[slot][link] == core_edge - age &&
                        latency_word[slot][link] == trig_data[32 * k +: 32])
                        latency = age + 1;
            end
            if (latency < 0)
                fail($sformatf("trigger slot %0d word %h matches no recent candidate", k,
                               trig_data[32 * k +: 32]));
            else if (latency > max_latency)
                max_latency = latency;
        end
    endfunction

    // ========================================================================
    // Output checks, every core cycle
    // ========================================================================

    function automatic void check_cycle();
        compare_outputs();
        last_trig_data = trig_data;
        last_trig_bcid = trig_bcid;
    endfunction

    function automatic void compare_outputs();
        if (core_in_reset) begin
            if (core_edge >= reset_low_edge + 3) begin
                expect_equal(trig_valid, 0, "trig_valid in core reset");
                expect_equal(ro_valid, 0, "ro_valid in core reset");
            end
            return;
        end
        if (!model_running)
            return;

        if ($isunknown({trig_valid, ro_valid}) ||
            (trig_valid && $isunknown({trig_data, trig_bcid})) ||
            (ro_valid && $isunknown({ro_data, ro_bcid}))) begin
            fail("unknown value on trig_* or ro_*");
            return;
        end

        if (trig_valid !== model.trig_valid)
            fail($sformatf("trig_valid %0d, model %0d at edge %0d after reset",
                           trig_valid, model.trig_valid, model.edge_count));
        if (model.trig_valid)
            output_seen = 1'b1;
        if (output_seen) begin
            if (trig_data !== model.trig_data)
                fail($sformatf("trig_data bcid %0d\n    got      %h\n    expected %h",
                               model.trig_bcid, trig_data, model.trig_data));
            if (trig_bcid !== model.trig_bcid)
                fail($sformatf("trig_bcid %0d, expected %0d", trig_bcid, model.trig_bcid));
        end else if (model.edge_count >= FIRST_CAPTURE &&
                     (trig_data !== last_trig_data || trig_bcid !== last_trig_bcid)) begin
            fail("trig_data or trig_bcid changed without trig_valid");
        end

        if (ro_valid !== model.ro_valid)
            fail($sformatf("ro_valid %0d, model %0d at edge %0d after reset",
                           ro_valid, model.ro_valid, model.edge_count));
        else if (ro_valid) begin
            if (ro_data !== model.ro_data)
                fail($sformatf("ro_data\n    got      %h\n    expected %h", ro_data, model.ro_data));
            if (ro_bcid !== model.ro_bcid)
                fail($sformatf("ro_bcid %0d, expected %0d", ro_bcid, model.ro_bcid));
        end

        if (measuring && trig_valid)
            measure_latency();
    endfunction

    // ========================================================================
    // Candidate pools: words loaded into the tables, and candidates that hit them
    // ========================================================================

    localparam int POOL_MAX = 24;

    logic [71:0]  pool_data [4][4][POOL_MAX];
    int           pool_size [4][4];
    bit           word_blocked [4][4][512];

    function automatic logic [71:0] random_word72();
        return {rand32(), rand32(), rand32()};
    endfunction

    // Keeps the table word of a candidate while moving its fractions and qualities
    function automatic logic [71:0] vary(int sector, logic [71:0] data);
        logic [71:0] moved;
        lookup_t     original;
        lookup_t     trial;

        original = model.lookup_of(sector, data);
        for (int attempt = 0; attempt < 4; attempt++) begin
            moved = data;
            moved[35:24] = moved[35:24] + 12'(rand_range(-12, 12));
            moved[59:48] = moved[59:48] + 12'(rand_range(-12, 12));
            moved[19:12] = moved[19:12] + 8'(rand_range(-2, 2));
            moved[23:20] = 4'(rand32());
            moved[47:44] = 4'(rand32());
            moved[71:68] = 4'(rand32());
            trial = model.lookup_of(sector, moved);
            if (trial.bank == original.bank && trial.word == original.word)
                return moved;
        end
        moved = data;
        moved[23:20] = 4'(rand32());
        moved[47:44] = 4'(rand32());
        moved[71:68] = 4'(rand32());
        return moved;
    endfunction

    function automatic bit candidate_for(int sector, int bank, output logic [71:0] data);
        for (int attempt = 0; attempt < 16; attempt++) begin
            lookup_t lookup;

            if (pool_size[sector][bank] == 0)
                return 1'b0;
            data   = pool_data[sector][bank][rand_range(0, pool_size[sector][bank] - 1)];
            lookup = model.lookup_of(sector, data);
            if (word_blocked[sector][bank][lookup.word])
                continue;
            data = vary(sector, data);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void clear_pools();
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++) begin
                pool_size[s][b] = 0;
                for (int w = 0; w < 512; w++)
                    word_blocked[s][b][w] = 1'b0;
            end
    endfunction

    // Example candidates with distinct words in every bank of every sector
    function automatic void build_pools(int words_per_bank);
        clear_pools();
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++)
                for (int attempt = 0; attempt < 4000 && pool_size[s][b] < words_per_bank; attempt++) begin
                    logic [71:0] data;
                    lookup_t     lookup;
                    bit          repeated;

                    data   = random_word72();
                    lookup = model.lookup_of(s, data);
                    if (lookup.bank != b)
                        continue;
                    repeated = 1'b0;
                    for (int i = 0; i < pool_size[s][b]; i++)
                        if (model.lookup_of(s, pool_data[s][b][i]).word == lookup.word)
                            repeated = 1'b1;
                    if (repeated)
                        continue;
                    pool_data[s][b][pool_size[s][b]] = data;
                    pool_size[s][b]++;
                end
    endfunction

    // ========================================================================
    // Core-domain stimulus, driven between edges
    // ========================================================================

    typedef enum int {
        TRAFFIC_OFF,
        TRAFFIC_RANDOM,
        TRAFFIC_PEAK,
        TRAFFIC_SAME_BANK,
        TRAFFIC_ONE_BANK,
        TRAFFIC_GAPPED
    } traffic_t;

    traffic_t     traffic_mode    = TRAFFIC_OFF;
    int           traffic_percent = 100;
    int           traffic_sectors = 4'b1111;
    int           collision_bank [4];

    int           accept_every     = 0;
    int           accept_percent   = 0;
    int           accept_countdown = 0;
    bit           accept_request   = 1'b0;

    int           bc0_phase        = -1;
    int           bc0_minimum_bcid = 3;
    int           bc0_exact_bcid   = -1;

    // Scripted cycles, started in a chosen phase
    localparam int SCRIPT_MAX = 64;
    logic [71:0]  script_data [SCRIPT_MAX][8];
    logic         script_valid [SCRIPT_MAX][8];
    int           script_length = 0;
    int           script_index  = 0;
    int           script_phase  = 0;
    bit           script_armed  = 1'b0;
    bit           script_running = 1'b0;

    function automatic void drive_cycle();
        int          phase_now;
        int unsigned bcid_now;

        phase_now = model_running && model.edge_count >= COUNTER_START ? int'(model.phase) : -1;
        bcid_now  = model.bcid;

        for (int link = 0; link < 8; link++)
            cand_valid[link] = 1'b0;

        if (script_armed && !script_running && phase_now == script_phase)
            script_running = 1'b1;
        if (script_running) begin
            for (int link = 0; link < 8; link++) begin
                cand_data[link]  = script_data[script_index][link];
                cand_valid[link] = script_valid[script_index][link];
            end
            script_index++;
            if (script_index == script_length) begin
                script_running = 1'b0;
                script_armed   = 1'b0;
            end
        end else begin
            drive_traffic();
        end

        ttc_bc0 = 1'b0;
        if (bc0_phase >= 0 && phase_now == bc0_phase &&
            (bc0_exact_bcid >= 0 ? bcid_now == bc0_exact_bcid : bcid_now >= bc0_minimum_bcid)) begin
            ttc_bc0   = 1'b1;
            bc0_phase = -1;
        end

        ttc_accept = 1'b0;
        if (accept_request) begin
            ttc_accept     = 1'b1;
            accept_request = 1'b0;
        end else if (accept_every > 0) begin
            if (accept_countdown <= 1) begin
                ttc_accept       = 1'b1;
                accept_countdown = accept_every;
            end else begin
                accept_countdown--;
            end
        end else if (accept_percent > 0) begin
            ttc_accept = chance(accept_percent);
        end
    endfunction

    function automatic void drive_traffic();
        for (int s = 0; s < 4; s++) begin
            int bank [2];

            if (!traffic_sectors[s])
                continue;
            case (traffic_mode)
                TRAFFIC_RANDOM: begin
                    bank[0] = rand_range(0, 3);
                    bank[1] = rand_range(0, 3);
                end
                TRAFFIC_PEAK: begin
                    bank[0] = rand_range(0, 3);
                    bank[1] = (bank[0] + rand_range(1, 3)) % 4;
                end
                default: begin
                    bank[0] = collision_bank[s];
                    bank[1] = collision_bank[s];
                end
            endcase
            for (int l = 0; l < 2; l++) begin
                logic [71:0] data;

                if (traffic_mode == TRAFFIC_OFF)
                    continue;
                if ((traffic_mode == TRAFFIC_RANDOM || traffic_mode == TRAFFIC_GAPPED) && !chance(traffic_percent))
                    continue;
                if (traffic_mode == TRAFFIC_ONE_BANK && l != int'(model.phase))
                    continue;
                if (!candidate_for(s, bank[l], data))
                    continue;
                cand_data[2 * s + l]  = data;
                cand_valid[2 * s + l] = 1'b1;
            end
        end
    endfunction

    always @(negedge core_clk) begin
        check_cycle();
        drive_cycle();
        -> cycle_done;
    end

    task automatic cycles(int count);
        repeat (count)
            @(cycle_done);
    endtask

    task automatic wait_script();
        while (script_armed)
            @(cycle_done);
    endtask

    task automatic wait_bc0();
        while (bc0_phase >= 0)
            @(cycle_done);
    endtask

    function automatic void clear_script(int length);
        for (int i = 0; i < length; i++)
            for (int link = 0; link < 8; link++) begin
                script_data[i][link]  = '0;
                script_valid[i][link] = 1'b0;
            end
        script_length = length;
        script_index  = 0;
    endfunction

    task automatic traffic(traffic_t mode, int percent = 100);
        @(cycle_done);
        traffic_mode    = mode;
        traffic_percent = percent;
    endtask

    task automatic drain();
        traffic(TRAFFIC_OFF);
        accept_every   = 0;
        accept_percent = 0;
        cycles(40);
    endtask

    // ========================================================================
    // Register port host
    // ========================================================================

    bit           reg_busy = 1'b0;
    int           reg_waiting = 0;
    longint       reg_accesses = 0;

    // One four-phase transfer; done is 0 when a register reset ends it
    task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit done);
        int waited;

        reg_waiting++;
        while (reg_busy)
            @(posedge reg_clk);
        reg_waiting--;
        reg_busy  = 1'b1;
        done      = 1'b0;
        read_data = '0;
        @(negedge reg_clk);
        while (!reg_rst_n)
            @(negedge reg_clk);
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited    = 0;
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n)
                break;
            if (reg_ack === 1'b1) begin
                done      = 1'b1;
                read_data = reg_rdata;
                break;
            end
            if (++waited > 4000) begin
                fail($sformatf("no reg_ack for address %h", address));
                break;
            end
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        if (done) begin
            waited = 0;
            forever begin
                @(posedge reg_clk);
                if (!reg_rst_n || reg_ack === 1'b0)
                    break;
                if (++waited > 4000) begin
                    fail($sformatf("reg_ack stuck high after address %h", address));
                    break;
                end
            end
        end
        reg_accesses++;
        reg_busy = 1'b0;
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] ignored;
        bit          done;

        reg_transfer(1'b1, address, data, ignored, done);
        if (!done)
            fail($sformatf("write to %h not acknowledged", address));
        model.register_write(address, data);
    endtask

    task automatic reg_read(logic [15:0] address, output logic [31:0] data);
        bit done;

        reg_transfer(1'b0, address, '0, data, done);
        if (!done)
            fail($sformatf("read of %h not acknowledged", address));
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] expected);
        logic [31:0] data;

        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("register %h read %h, expected %h", address, data, expected));
    endtask

    task automatic reg_expect_model(logic [15:0] address);
        logic [31:0] data;

        reg_read(address, data);
        if (data !== model.register_read(address))
            fail($sformatf("register %h read %h, model %h", address, data, model.register_read(address)));
    endtask

    task automatic write_table_word(int sector, int bank, int word, logic [63:0] value);
        reg_write(table_address(sector, bank, word, 0), value[31:0]);
        reg_write(table_address(sector, bank, word, 1), value[63:32]);
    endtask

    task automatic load_pool_tables();
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < pool_size[s][b]; i++) begin
                    lookup_t lookup;

                    lookup = model.lookup_of(s, pool_data[s][b][i]);
                    write_table_word(s, b, int'(lookup.word), {rand32(), rand32()});
                end
    endtask

    task automatic check_counters();
        for (int s = 0; s < 4; s++)
            for (int offset = REG_STALE; offset < REG_FULL + 2; offset++)
                reg_expect_model(sector_address(s, offset));
        reg_expect_model(ADDR_DISCARD_STATUS);
    endtask

    task automatic clear_counters();
        for (int s = 0; s < 4; s++)
            for (int offset = REG_STALE; offset < REG_FULL + 2; offset++)
                reg_write(sector_address(s, offset), '0);
        reg_write(ADDR_DISCARD_STATUS, 32'hFF);
    endtask

    function automatic int model_discards();
        int total;

        total = 0;
        for (int s = 0; s < 4; s++)
            for (int l = 0; l < 2; l++)
                total += int'(model.stale_count[s][l] + model.full_count[s][l]);
        return total;
    endfunction

    // Discard counters read back from the design
    task automatic read_discards(output longint total);
        logic [31:0] data;

        total = 0;
        for (int s = 0; s < 4; s++)
            for (int offset = REG_STALE; offset < REG_FULL + 2; offset++) begin
                reg_read(sector_address(s, offset), data);
                total += data;
            end
    endtask

    // Register reset monitor: reg_ack low at once and while the port is in reset
    always @(negedge reg_rst_n) begin
        #1;
        if (reg_ack !== 1'b0)
            fail("reg_ack not low at once after reg_rst_n");
    end

    always @(posedge reg_clk)
        if (!reg_rst_n && reg_ack !== 1'b0)
            fail("reg_ack high in register reset");

    // Core reset monitor: reg_ack low within three reg_clk edges, and kept low
    int reg_edges_in_core_reset = 0;

    always @(posedge reg_clk) begin
        if (core_rst_n)
            reg_edges_in_core_reset = 0;
        else begin
            reg_edges_in_core_reset++;
            if (reg_edges_in_core_reset >= 4 && reg_ack !== 1'b0)
                fail("reg_ack high three reg_clk edges into core reset");
        end
    end

    // ========================================================================
    // Test access port
    // ========================================================================

    typedef enum int {
        TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
        TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR,
        TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
    } tap_state_t;

    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_REQ    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;
    localparam logic [3:0] IR_EXTEST       = 4'b0000;

    tap_state_t   tap_state = TAP_RESET;
    bit           tap_busy  = 1'b0;
    int           tck_since_trst = 0;
    int           trst_count = 0;

    always @(negedge trst_n)
        trst_count++;

    function automatic tap_state_t tap_next(tap_state_t state, logic mode);
        case (state)
            TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
            TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
            TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
            TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
            TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
            TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
            TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
            TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
            TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
            TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
            TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
            TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
            TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
            default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
        endcase
    endfunction

    // State tracker, and tdo at 0 outside the shift states. The TAP stays
    // in Test-Logic-Reset for the two edges of its reset synchronizer.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_state      <= TAP_RESET;
            tck_since_trst <= 0;
        end else begin
            if (tck_since_trst > 2 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
                fail($sformatf("tdo %b outside Shift-DR and Shift-IR", tdo));
            if (tck_since_trst >= 2)
                tap_state <= tap_next(tap_state, tms);
            tck_since_trst <= tck_since_trst + 1;
        end
    end

    // A scan stops where trst_n cuts it
    int           scan_mark = 0;

    task automatic tap_clock(input logic mode, input logic data_in, output logic data_out);
        data_out = 1'b0;
        if (trst_count != scan_mark)
            return;
        @(negedge tck);
        tms = mode;
        tdi = data_in;
        @(posedge tck);
        data_out = tdo;
    endtask

    // Run-Test/Idle from the first cycle after trst_n, held through the
    // TAP's reset synchronizer
    task automatic tap_idle_after_reset();
        logic ignored;

        scan_mark = trst_count;
        repeat (3)
            tap_clock(1'b0, 1'b0, ignored);
        #1;
        if (tap_state != TAP_IDLE)
            fail("TAP not in Run-Test/Idle three clocks after trst_n");
    endtask

    task automatic tap_reset_by_tms();
        logic ignored;

        scan_mark = trst_count;
        repeat (5)
            tap_clock(1'b1, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
    endtask

    // From Run-Test/Idle to Run-Test/Idle
    task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
        logic bit_out;

        scan_mark = trst_count;
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        for (int i = 0; i < 4; i++) begin
            tap_clock(i == 3, code[i], bit_out);
            captured[i] = bit_out;
        end
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
    endtask

    task automatic tap_scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic bit_out;

        scan_mark = trst_count;
        data_out  = '0;
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        for (int i = 0; i < length; i++) begin
            tap_clock(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
    endtask

    // Shift with a stay in Pause after bit split - 1, from Run-Test/Idle to
    // Run-Test/Idle; ir selects the instruction register
    task automatic tap_scan_paused(input bit ir, input int length, input int split,
                                   input logic [31:0] data_in, output logic [31:0] data_out);
        logic bit_out;

        scan_mark = trst_count;
        data_out  = '0;
        tap_clock(1'b1, 1'b0, bit_out);
        if (ir)
            tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        for (int i = 0; i < length; i++) begin
            tap_clock(i == split - 1 || i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
            if (i == split - 1) begin
                tap_clock(1'b0, 1'b0, bit_out);
                tap_clock(1'b0, 1'b0, bit_out);
                tap_clock(1'b1, 1'b0, bit_out);
                tap_clock(1'b0, 1'b0, bit_out);
            end
        end
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
    endtask

    // Capture straight to Exit1 and Update, with no shift
    task automatic tap_capture_only(bit ir);
        logic bit_out;

        scan_mark = trst_count;
        tap_clock(1'b1, 1'b0, bit_out);
        if (ir)
            tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
    endtask

    task automatic tap_instruction(logic [3:0] code);
        logic [3:0] captured;

        tap_scan_ir(code, captured);
        if (captured !== 4'b0101)
            fail($sformatf("instruction register captured %b, expected 0101", captured));
    endtask

    // A scan cut by trst_n is not judged
    task automatic tap_check_idcode();
        logic [31:0] data;
        int          resets_before;

        resets_before = trst_count;
        tap_scan_dr(32, 32'hFFFF_FFFF, data);
        if (trst_count == resets_before && data !== TAP_IDCODE)
            fail($sformatf("IDCODE %h, expected %h", data, TAP_IDCODE));
    endtask

    task automatic tap_status(output logic [19:0] status);
        logic [31:0] data;

        tap_instruction(IR_MBIST_STATUS);
        tap_scan_dr(20, '0, data);
        status = data[19:0];
    endtask

    task automatic tap_request(logic level, output logic previous);
        logic [31:0] data;

        tap_instruction(IR_MBIST_REQ);
        tap_scan_dr(1, {31'b0, level}, data);
        previous = data[0];
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Reset edges are placed between core edges, clear of the sampling point
    task automatic core_reset(real length = 100.0);
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
    endtask

    task automatic wait_core_running();
        while (core_in_reset || model.edge_count < 4)
            @(cycle_done);
    endtask

    // The resets fall after time 0, so that asynchronous clears see an edge.
    // The design's assertions stay off until the first resets have cleared
    // its registers, since a run may start from random register values.
    task automatic start_up();
        $assertoff;
        #1;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        trst_n     = 1'b0;
        #(200.0 + core_period / 4.0);
        core_rst_n = 1'b1;
        $asserton;
        #3.7;
        reg_rst_n  = 1'b1;
        #5.1;
        trst_n     = 1'b1;
        wait_core_running();
        tap_reset_by_tms();
    endtask

    // ========================================================================
    // Memory BIST helpers
    // ========================================================================

    // Polls MBIST_CTRL until the run ends; returns the core cycles it was seen running
    task automatic wait_bist_by_register(output longint run_cycles);
        logic [31:0] data;
        longint      started;
        bit          seen_running;

        started      = core_edge;
        seen_running = 1'b0;
        for (int poll = 0; poll < 2000; poll++) begin
            reg_read(ADDR_MBIST_CTRL, data);
            if (data[0])
                seen_running = 1'b1;
            else if (seen_running)
                break;
            if (!seen_running && poll > 20) begin
                fail("BIST run never seen in MBIST_CTRL");
                break;
            end
        end
        run_cycles = core_edge - started;
        if (!seen_running)
            fail("BIST run not seen");
    endtask

    function automatic void set_bist_tables();
        model.bist_end();
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++)
                for (int w = 0; w < 512; w++)
                    word_blocked[s][b][w] = 1'b0;
    endfunction

    task automatic bist_by_register();
        longint      started;
        longint      run_cycles;
        logic [31:0] data;

        drain();
        started = core_edge;
        model.bist_start();
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        reg_read(ADDR_MBIST_STATUS, data);
        if (data[31] !== 1'b1 || data[30] !== 1'b0)
            fail($sformatf("MBIST_STATUS %h during the first run", data));
        wait_bist_by_register(run_cycles);
        run_cycles = core_edge - started;
        if (run_cycles < 10240 || run_cycles > 10240 + 600)
            fail($sformatf("BIST run took about %0d core cycles, expected 10,240 and a few", run_cycles));
        set_bist_tables();
        reg_expect(ADDR_MBIST_STATUS, 32'h4000_0000);
        reg_expect(ADDR_MBIST_CTRL, 32'h0);
    endtask

    // ========================================================================
    // Shared steps
    // ========================================================================

    task automatic prepare(int words_per_bank);
        start_up();
        build_pools(words_per_bank);
        load_pool_tables();
    endtask

    // Random sorted thresholds and random scales in every sector
    task automatic randomize_address_registers();
        for (int s = 0; s < 4; s++) begin
            int threshold;

            threshold = 0;
            for (int k = 0; k < 7; k++) begin
                threshold = threshold + rand_range(64, 1000);
                if (threshold > 4000)
                    threshold = 4000 - (6 - k) * 8;
                reg_write(sector_address(s, REG_ETA_THR + k), 32'(threshold));
            end
            for (int t = 0; t < 8; t++)
                reg_write(sector_address(s, REG_TILE_SCALE + t), rand32());
        end
    endtask

    function automatic void note(string step);
        $display("[%0d ns] %s", $time, step);
    endfunction

    function automatic void print_figure(string name, real value);
        $display("FIGURE %s %0.2f", name, value);
    endfunction

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic run_workload();
        int     crossing_count;
        longint discards;
        real    per_crossing;

        prepare(6);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd37);
        cycles(10);

        crossing_count = 5000;
        while (model.phase != 2)
            @(cycle_done);
        sent_count  = 0;
        max_latency = 0;
        measuring   = 1'b1;
        $display("FIGURE workload_start_ns %0d", $time);
        traffic_mode     = TRAFFIC_PEAK;
        accept_every     = 3;
        accept_countdown = 1;
        cycles(3 * crossing_count);
        traffic_mode = TRAFFIC_OFF;
        cycles(30);
        measuring = 1'b0;
        $display("FIGURE workload_end_ns %0d", $time);
        accept_every = 0;
        cycles(10);

        read_discards(discards);
        check_counters();
        per_crossing = real'(sent_count - discards) / real'(crossing_count);
        $display("workload: %0d candidates over %0d crossings, %0d discarded", sent_count, crossing_count, discards);
        print_figure("candidates_per_crossing", per_crossing);
        $display("FIGURE latency_cycles %0d", max_latency);
        $display("FIGURE max_latency_cycles %0d", max_latency);
        if (sent_count != 24 * crossing_count)
            fail($sformatf("workload sent %0d candidates, expected %0d", sent_count, 24 * crossing_count));
        if (discards != 0)
            fail($sformatf("%0d candidates discarded at the peak workload", discards));
        if (max_latency != 22)
            fail($sformatf("largest latency %0d cycles, expected 22", max_latency));
    endtask

    // ========================================================================
    // Run: collisions
    // ========================================================================

    // Two crossings with both lanes of sector 0 on one bank, from an idle
    // pipeline; lane 0's phase-2 candidate of the second crossing is
    // granted at its last allowed edge and lane 1's one edge later.
    task automatic last_edge_grant();
        logic [71:0] data [12];
        logic [31:0] words [12];
        int          order [12];
        int          best;
        int          second;
        bit          found;
        bit          shown;

        drain();
        clear_counters();
        for (int l = 0; l < 2; l++)
            last_edge_grants[0][l] = 0;

        found = 1'b0;
        for (int attempt = 0; attempt < 200 && !found; attempt++) begin
            for (int i = 0; i < 12; i++) begin
                void'(candidate_for(0, 1, data[i]));
                words[i] = model.predict(0, i % 2, data[i]);
            end
            // Index 11 (lane 1, phase 2 of crossing 2) best, index 10 (lane 0) second
            best   = 0;
            second = -1;
            for (int i = 6; i < 12; i++)
                if (words[i][24:16] > words[best][24:16] || best < 6)
                    best = i;
            for (int i = 6; i < 12; i++)
                if (i != best && (second < 0 || words[i][24:16] > words[second][24:16]))
                    second = i;
            found = 1'b1;
            for (int i = 6; i < 12; i++)
                if (i != best && words[i][24:16] == words[best][24:16])
                    found = 1'b0;
            for (int i = 6; i < 12; i++)
                if (i != best && i != second && words[i][24:16] >= words[second][24:16])
                    found = 1'b0;
            if (found) begin
                logic [71:0] swap;

                swap = data[11]; data[11] = data[best]; data[best] = swap;
                if (second == 11)
                    second = best;
                swap = data[10]; data[10] = data[second]; data[second] = swap;
            end
        end
        if (!found) begin
            fail("no candidate set with distinct ranks for the last-edge case");
            return;
        end
        // Lane 0 swapped into index 10 needs its own lane's word
        words[10] = model.predict(0, 0, data[10]);
        words[11] = model.predict(0, 1, data[11]);

        clear_script(6);
        for (int i = 0; i < 12; i++) begin
            script_data[i / 2][i % 2]  = data[i];
            script_valid[i / 2][i % 2] = 1'b1;
        end
        script_phase = 0;
        script_armed = 1'b1;
        wait_script();

        shown = 1'b0;
        for (int c = 0; c < 40; c++) begin
            @(cycle_done);
            if (trig_valid && trig_data[31:0] == words[10])
                shown = 1'b1;
            if (trig_valid && (trig_data[31:0] == words[11] || trig_data[63:32] == words[11]))
                fail("lane 1 candidate granted after its last edge was shown");
        end
        if (!shown)
            fail("candidate granted at its last allowed edge is missing from trig_data");
        if (last_edge_grants[0][0] != 1)
            fail($sformatf("model granted %0d lane-0 candidates at their last edge, expected 1",
                           last_edge_grants[0][0]));
        reg_expect(sector_address(0, REG_STALE), 32'd0);
        reg_expect(sector_address(0, REG_STALE + 1), 32'd1);
        reg_expect(sector_address(0, REG_FULL), 32'd0);
        reg_expect(sector_address(0, REG_FULL + 1), 32'd0);
        check_counters();
    endtask

    task automatic run_collisions();
        longint discards;
        longint sent_before;
        int     first_clean;
        int     crossing_index;
        int     burst_bcid;
        int     last_grant_free;
        real    delivered;

        prepare(6);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd3);

        // Random banks at full rate
        accept_every = 3;
        traffic(TRAFFIC_RANDOM, 100);
        cycles(1500);
        drain();
        check_counters();
        clear_counters();

        // Sustained collision of both lanes, each sector on its own bank
        for (int s = 0; s < 4; s++)
            collision_bank[s] = s;
        sent_count = 0;
        measuring  = 1'b1;
        traffic(TRAFFIC_SAME_BANK);
        last_grant_free = 0;
        for (int c = 0; c < 600; c++) begin
            @(cycle_done);
            if (c >= 30)
                for (int s = 0; s < 4; s++)
                    if (model.grants[s] != 1)
                        last_grant_free++;
        end
        traffic(TRAFFIC_OFF);
        cycles(30);
        measuring = 1'b0;
        if (last_grant_free != 0)
            fail($sformatf("model missed one grant a cycle in %0d sector cycles of a sustained collision",
                           last_grant_free));
        read_discards(discards);
        check_counters();
        delivered = 2.0 * real'(sent_count - discards) / real'(sent_count);
        print_figure("collision_candidates_per_cycle", delivered);
        if (delivered < 0.97)
            fail($sformatf("%0.2f candidates a cycle delivered in a sustained collision, expected one",
                           delivered));
        clear_counters();

        // Both lanes on one bank with gaps, so that heads wait one or more cycles
        sent_count = 0;
        measuring  = 1'b1;
        traffic(TRAFFIC_GAPPED, 85);
        cycles(900);
        traffic(TRAFFIC_OFF);
        cycles(30);
        measuring = 1'b0;
        check_counters();
        clear_counters();

        // Collision burst of four crossings, then the peak workload
        while (model.phase != 2)
            @(cycle_done);
        burst_bcid   = (model.bcid + 1) % ORBIT_LENGTH;
        traffic_mode = TRAFFIC_SAME_BANK;
        cycles(12);
        traffic_mode = TRAFFIC_PEAK;
        first_clean  = -1;
        for (int c = 0; c < 120; c++) begin
            @(cycle_done);
            crossing_index = (int'(model.trig_bcid) - burst_bcid + ORBIT_LENGTH) % ORBIT_LENGTH - 4;
            if (!model.trig_valid || crossing_index < 0 || crossing_index > 30)
                continue;
            if (model.emitted_discarded == 0 && first_clean < 0)
                first_clean = crossing_index;
            if (model.emitted_discarded != 0 && first_clean >= 0)
                fail("discards after the output had recovered from a burst");
        end
        drain();
        $display("FIGURE collision_recovery_crossings %0d", first_clean);
        if (first_clean < 0 || first_clean > 1)
            fail($sformatf("output recovered %0d crossings after the burst, expected at most one",
                           first_clean));
        check_counters();

        last_edge_grant();
    endtask

    // ========================================================================
    // Run: tables
    // ========================================================================

    task automatic check_reset_registers();
        reg_expect(ADDR_ID, DESIGN_ID);
        reg_expect(ADDR_ACCEPT_LATENCY, 0);
        reg_expect(ADDR_MBIST_CTRL, 0);
        reg_expect(ADDR_MBIST_STATUS, 0);
        reg_expect(ADDR_DISCARD_STATUS, 0);
        reg_expect(ADDR_ACCEPT_OVERRUN, 0);
        reg_expect(16'h8006, 0);
        reg_expect(16'hFFFF, 0);
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 7; k++)
                reg_expect(sector_address(s, REG_ETA_THR + k), 32'(512 * (k + 1)));
            for (int t = 0; t < 8; t++)
                reg_expect(sector_address(s, REG_TILE_SCALE + t), 32'h4040);
            for (int offset = REG_STALE; offset < REG_FULL + 2; offset++)
                reg_expect(sector_address(s, offset), 0);
            reg_expect(sector_address(s, 'h1007), 0);
            reg_expect(sector_address(s, 'h1014), 0);
            reg_expect(sector_address(s, 'h101F), 0);
            reg_expect(sector_address(s, 'h1020), 0);
            reg_expect(sector_address(s, 'h1FFF), 0);
        end
    endtask

    task automatic run_tables();
        logic [31:0] data;
        logic [15:0] address;
        int unsigned count_before;
        int unsigned count_after;

        start_up();
        check_reset_registers();

        // Writes and readback of every writable register
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 7; k++)
                reg_write(sector_address(s, REG_ETA_THR + k), rand32());
            for (int t = 0; t < 8; t++)
                reg_write(sector_address(s, REG_TILE_SCALE + t), rand32());
            reg_write(sector_address(s, 'h1007), rand32());
            reg_write(sector_address(s, 'h1020), rand32());
            for (int k = 0; k < 7; k++)
                reg_expect_model(sector_address(s, REG_ETA_THR + k));
            for (int t = 0; t < 8; t++)
                reg_expect_model(sector_address(s, REG_TILE_SCALE + t));
            reg_expect(sector_address(s, 'h1007), 0);
            reg_expect(sector_address(s, 'h1020), 0);
        end
        reg_write(ADDR_ID, rand32());
        reg_write(ADDR_MBIST_STATUS, rand32());
        reg_write(16'h8006, rand32());
        reg_write(ADDR_ACCEPT_LATENCY, rand32());
        reg_write(ADDR_ACCEPT_OVERRUN, rand32());
        reg_expect(ADDR_ID, DESIGN_ID);
        reg_expect(ADDR_MBIST_STATUS, 0);
        reg_expect(16'h8006, 0);
        reg_expect_model(ADDR_ACCEPT_LATENCY);
        reg_expect(ADDR_ACCEPT_OVERRUN, 0);

        // A core reset restores the registers
        core_reset();
        wait_core_running();
        check_reset_registers();

        // Table load and readback, both halves of words in every bank
        build_pools(6);
        load_pool_tables();
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < pool_size[s][b]; i++) begin
                    int word;

                    word = int'(model.lookup_of(s, pool_data[s][b][i]).word);
                    reg_expect_model(table_address(s, b, word, 0));
                    reg_expect_model(table_address(s, b, word, 1));
                end

        // One half written alone keeps the other
        for (int b = 0; b < 4; b++) begin
            int word;

            word = int'(model.lookup_of(3, pool_data[3][b][0]).word);
            reg_write(table_address(3, b, word, b % 2), rand32());
            reg_expect_model(table_address(3, b, word, 0));
            reg_expect_model(table_address(3, b, word, 1));
        end

        // Lookups through the loaded words
        reg_write(ADDR_ACCEPT_LATENCY, 32'd2);
        accept_every = 3;
        traffic(TRAFFIC_RANDOM, 60);
        cycles(600);
        drain();
        check_counters();

        // Counter reads while the counters count
        collision_bank[0] = 2;
        traffic_sectors   = 4'b0001;
        traffic(TRAFFIC_SAME_BANK);
        cycles(60);
        for (int i = 0; i < 12; i++) begin
            int offset;

            offset = REG_STALE + (i % 4);
            count_before = model.register_read(sector_address(0, offset));
            reg_read(sector_address(0, offset), data);
            count_after  = model.register_read(sector_address(0, offset));
            if (data < count_before || data > count_after)
                fail($sformatf("counter %h read %0d while counting, model %0d to %0d",
                               offset, data, count_before, count_after));
        end

        // A clear while the counter counts leaves the events after it. A
        // full queue never arises, so the lane-1 stale counter is used.
        count_before = model.stale_count[0][1];
        begin
            logic [31:0] ignored;
            bit          done;

            reg_transfer(1'b1, sector_address(0, REG_STALE + 1), '0, ignored, done);
        end
        count_after = model.stale_count[0][1];
        if (count_after == count_before)
            fail("no stale discards in lane 1 while STALE1 was cleared");
        traffic(TRAFFIC_OFF);
        cycles(30);
        reg_read(sector_address(0, REG_STALE + 1), data);
        if (data < model.stale_count[0][1] - count_after || data > model.stale_count[0][1] - count_before)
            fail($sformatf("STALE1 after a clear while counting read %0d, expected %0d to %0d",
                           data, model.stale_count[0][1] - count_after, model.stale_count[0][1] - count_before));
        traffic_sectors = 4'b1111;
        drain();
        clear_counters();
        check_counters();

        // Control-port accesses while lookups run on the same bank
        begin
            int          word;
            logic [63:0] value;

            word = int'(model.lookup_of(1, pool_data[1][2][0]).word);
            word_blocked[1][2][word] = 1'b1;
            traffic_sectors   = 4'b0010;
            collision_bank[1] = 2;
            traffic(TRAFFIC_ONE_BANK);
            cycles(30);
            for (int i = 0; i < 16; i++) begin
                value = {rand32(), rand32()};
                reg_write(table_address(1, 2, word, i % 2), value[31:0]);
                for (int j = 1; j < pool_size[1][2]; j++) begin
                    int other;

                    other = int'(model.lookup_of(1, pool_data[1][2][j]).word);
                    reg_expect_model(table_address(1, 2, other, j % 2));
                end
                reg_expect_model(table_address(1, 2, word, 0));
                reg_expect_model(table_address(1, 2, word, 1));
                // The new word is looked up between the accesses
                word_blocked[1][2][word] = 1'b0;
                cycles(30);
                word_blocked[1][2][word] = 1'b1;
                cycles(12);
            end
            word_blocked[1][2][word] = 1'b0;
            traffic_sectors = 4'b1111;
            drain();
            check_counters();
        end
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    bit           background_reads = 1'b0;
    bit           background_tap   = 1'b0;

    // Register reads whose values no reset changes
    task automatic register_activity();
        logic [31:0] data;
        bit          done;

        while (background_reads) begin
            // Gives way to the test's own accesses
            repeat (2)
                @(negedge reg_clk);
            while (reg_waiting > 0)
                @(negedge reg_clk);
            reg_transfer(1'b0, ADDR_ID, '0, data, done);
            if (done && data !== DESIGN_ID)
                fail($sformatf("ID read %h around a reset", data));
            reg_transfer(1'b0, sector_address(rand_range(0, 3), REG_TILE_SCALE + rand_range(0, 7)), '0, data, done);
            if (done && data !== 32'h4040)
                fail($sformatf("TILE_SCALE read %h around a reset", data));
        end
    endtask

    task automatic tap_activity();
        while (background_tap) begin
            tap_busy = 1'b1;
            if (tap_state == TAP_IDLE)
                tap_check_idcode();
            else
                tap_reset_by_tms();
            tap_busy = 1'b0;
            repeat (2) @(posedge tck);
        end
    endtask

    task automatic start_activity();
        background_reads = 1'b1;
        background_tap   = 1'b1;
        fork
            register_activity();
            tap_activity();
        join_none
    endtask

    task automatic stop_activity();
        background_reads = 1'b0;
        background_tap   = 1'b0;
        while (reg_busy || tap_busy)
            #10;
    endtask

    // The first cycle after each reset carries an access
    task automatic core_reset_in_traffic(real length);
        logic [31:0] data;

        accept_every = 3;
        traffic(TRAFFIC_RANDOM, 100);
        cycles(rand_range(30, 200));
        core_reset(length);
        @(negedge reg_clk);
        reg_expect(ADDR_ID, DESIGN_ID);
        cycles(60);
    endtask

    task automatic reg_reset_in_traffic(real length);
        logic [31:0] data;
        bit          done;

        traffic(TRAFFIC_RANDOM, 100);
        cycles(20);
        fork
            reg_transfer(1'b0, sector_address(2, REG_ETA_THR + 3), '0, data, done);
            begin
                #(rand_range(5, 60) * 1.0);
                @(negedge reg_clk);
                #(reg_period / 5.0);
                reg_rst_n = 1'b0;
                #(length);
                reg_rst_n = 1'b1;
            end
        join
        reg_expect(sector_address(2, REG_ETA_THR + 3), 32'(512 * 4));
        cycles(30);
    endtask

    // Scan test mode takes the register reset straight from its pin, so
    // reg_ack must fall at once; traffic stays off while the memories are
    // held disabled.
    task automatic reg_reset_in_test_mode();
        logic [31:0] data;
        bit          done;

        drain();
        test_mode = 1'b1;
        fork
            reg_transfer(1'b0, ADDR_ID, '0, data, done);
            begin
                wait (reg_ack === 1'b1);
                #(reg_period / 5.0);
                reg_rst_n = 1'b0;
                #100.0;
                reg_rst_n = 1'b1;
            end
        join
        if (done && data !== DESIGN_ID)
            fail($sformatf("ID read %h in scan test mode", data));
        reg_expect(ADDR_ID, DESIGN_ID);
        test_mode = 1'b0;
        cycles(10);
    endtask

    task automatic tap_reset_in_traffic(real length);
        traffic(TRAFFIC_RANDOM, 100);
        fork
            tap_check_idcode();
            begin
                #(rand_range(200, 1200) * 1.0);
                trst_n = 1'b0;
                #(length);
                trst_n = 1'b1;
            end
        join
        tap_idle_after_reset();
        tap_check_idcode();
        cycles(30);
    endtask

    task automatic all_resets_in_traffic();
        start_activity();
        accept_every = 3;
        traffic(TRAFFIC_RANDOM, 80);
        cycles(rand_range(50, 300));
        @(negedge core_clk);
        #(core_period / 3.0);
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        trst_n     = 1'b0;
        #100.0;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        trst_n     = 1'b1;
        cycles(50);
        stop_activity();
        tap_reset_by_tms();
        tap_check_idcode();
        reg_expect(ADDR_ID, DESIGN_ID);
        cycles(30);
    endtask

    // BIST request raised, then a core reset in each cycle of its way into the core
    task automatic request_into_core_reset(int offset);
        logic        previous;
        logic [31:0] data;

        drain();
        fork
            tap_request(1'b1, previous);
            begin
                wait (tap_state == TAP_UPDATE_DR);
                repeat (offset)
                    @(posedge core_clk);
                #(core_period / 4.0);
                core_rst_n = 1'b0;
                #100.0;
                core_rst_n = 1'b1;
            end
        join
        wait_core_running();
        reg_expect(ADDR_MBIST_STATUS, 0);
        cycles(200);
        reg_expect(ADDR_MBIST_STATUS, 0);
        tap_request(1'b0, previous);
        if (previous !== 1'b1)
            fail("MBIST_REQ did not hold the request");
        cycles(100);
        reg_expect(ADDR_MBIST_STATUS, 0);
    endtask

    task automatic run_resets();
        logic [63:0] old_value;
        logic [63:0] new_value;
        logic [31:0] data;
        bit          done;
        int          sector;
        int          bank;

        prepare(4);

        // Each reset alone in mid-traffic, at its minimum length
        note("each reset alone in mid-traffic");
        start_activity();
        core_reset_in_traffic(100.0);
        stop_activity();
        core_reset_in_traffic(100.0);
        reg_reset_in_traffic(100.0);
        tap_reset_in_traffic(100.0);
        reg_reset_in_test_mode();

        // From random start states, alone and together
        note("resets from random start states");
        for (int i = 0; i < 3; i++) begin
            start_activity();
            core_reset_in_traffic(100.0 + rand_range(0, 40));
            stop_activity();
        end
        all_resets_in_traffic();
        drain();

        // TAP to core: a core reset in each cycle of the request's synchronizer
        note("core reset across the BIST request synchronizer");
        for (int offset = 0; offset < 9; offset++)
            request_into_core_reset(offset);

        // Every word of the tables becomes known
        note("BIST run for known tables");
        bist_by_register();

        // Register bridge: a core reset in each cycle of a table write
        note("core reset in each cycle of a table write");
        sector = 2;
        bank   = 1;
        for (int offset = 0; offset < 28; offset++) begin
            int word;

            word      = 16 + offset;
            new_value = {rand32(), rand32()};
            fork
                reg_transfer(1'b1, table_address(sector, bank, word, offset % 2), new_value[31:0], data, done);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset)
                        @(posedge core_clk);
                    #(core_period / 4.0);
                    core_rst_n = 1'b0;
                    #100.0;
                    core_rst_n = 1'b1;
                end
            join
            if (!done)
                fail($sformatf("table write across a core reset at offset %0d not acknowledged", offset));
            model.register_write(table_address(sector, bank, word, offset % 2), new_value[31:0]);
            wait_core_running();
            cycles(4);
        end

        // Register bridge: a register reset in each cycle of a table write
        note("register reset in each cycle of a table write");
        for (int offset = 0; offset < 12; offset++) begin
            int word;

            word      = 80 + offset;
            old_value = model.table_mem[sector][bank][word];
            new_value = {rand32(), rand32()};
            fork
                reg_transfer(1'b1, table_address(sector, bank, word, 0), new_value[31:0], data, done);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset)
                        @(posedge reg_clk);
                    #(reg_period / 5.0);
                    reg_rst_n = 1'b0;
                    #100.0;
                    reg_rst_n = 1'b1;
                end
            join
            reg_read(table_address(sector, bank, word, 0), data);
            if (data !== old_value[31:0] && data !== new_value[31:0])
                fail($sformatf("table write cut by a register reset left %h, neither %h nor %h",
                               data, old_value[31:0], new_value[31:0]));
            reg_write(table_address(sector, bank, word, 0), new_value[31:0]);
        end

        // Every word of the sector's table read back, other sectors sampled
        note("whole table read back");
        for (int b = 0; b < 4; b++)
            for (int word = 0; word < 512; word++) begin
                reg_expect_model(table_address(sector, b, word, 0));
                reg_expect_model(table_address(sector, b, word, 1));
            end
        for (int b = 0; b < 4; b++)
            for (int s = 0; s < 4; s++)
                if (s != sector)
                    for (int i = 0; i < 4; i++)
                        reg_expect_model(table_address(s, b, rand_range(0, 511), rand_range(0, 1)));
    endtask

    // ========================================================================
    // Run: bist
    // ========================================================================

    task automatic run_bist();
        logic [31:0] data;
        logic [19:0] status;
        logic        previous;
        longint      run_cycles;
        longint      started;
        int          polls;

        prepare(4);
        tap_instruction(IR_IDCODE);
        tap_check_idcode();
        tap_instruction(IR_BYPASS);
        begin
            logic [31:0] shifted;

            tap_scan_dr(9, 32'h1B5, shifted);
            if (shifted[8:0] !== {8'hB5, 1'b0})
                fail($sformatf("BYPASS shifted %h, expected %h", shifted[8:0], {8'hB5, 1'b0}));
            tap_instruction(IR_EXTEST);
            tap_scan_dr(9, 32'h0CA, shifted);
            if (shifted[8:0] !== {8'hCA, 1'b0})
                fail($sformatf("EXTEST, decoded as BYPASS, shifted %h", shifted[8:0]));

            // Pause-IR and Pause-DR in the middle of a shift
            tap_scan_paused(1'b1, 4, 2, {28'b0, IR_IDCODE}, shifted);
            if (shifted[3:0] !== 4'b0101)
                fail($sformatf("instruction register captured %b across Pause-IR", shifted[3:0]));
            tap_scan_paused(1'b0, 32, 13, 32'h0, shifted);
            if (shifted !== TAP_IDCODE)
                fail($sformatf("IDCODE %h across Pause-DR, expected %h", shifted, TAP_IDCODE));
            tap_capture_only(1'b0);
            tap_check_idcode();

            // The captured 0101 updated alone decodes as BYPASS
            tap_capture_only(1'b1);
            tap_scan_dr(9, 32'h1B5, shifted);
            if (shifted[8:0] !== {8'hB5, 1'b0})
                fail($sformatf("instruction 0101 shifted %h, expected BYPASS", shifted[8:0]));
        end
        tap_status(status);
        if (status !== 20'h0)
            fail($sformatf("TAP MBIST_STATUS %h before any run", status));

        // Run from the register port, with traffic and accesses in its middle
        drain();
        started = core_edge;
        model.bist_start();
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        cycles(1500);
        reg_expect(ADDR_MBIST_CTRL, 32'h1);
        reg_read(ADDR_MBIST_STATUS, data);
        if (data !== 32'h8000_0000)
            fail($sformatf("MBIST_STATUS %h during a run", data));
        reg_write(table_address(0, 0, 5, 0), 32'h1234_5678);
        reg_expect(table_address(0, 0, 5, 0), 32'h0);
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        traffic(TRAFFIC_RANDOM, 100);
        accept_every = 3;
        cycles(900);
        drain();
        wait_bist_by_register(run_cycles);
        run_cycles = core_edge - started;
        if (run_cycles < 10240 || run_cycles > 10240 + 600)
            fail($sformatf("BIST run took about %0d core cycles, expected 10,240 and a few", run_cycles));
        set_bist_tables();
        reg_expect(ADDR_MBIST_STATUS, 32'h4000_0000);
        tap_status(status);
        if (status !== 20'h40000)
            fail($sformatf("TAP MBIST_STATUS %h after a run", status));

        // Tables hold the last background, and the readout counts as unwritten
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++) begin
                int word;

                word = rand_range(0, 511);
                reg_expect(table_address(s, b, word, 0), BIST_BACKGROUND[31:0]);
                reg_expect(table_address(s, b, word, 1), BIST_BACKGROUND[63:32]);
            end
        traffic(TRAFFIC_RANDOM, 50);
        cycles(150);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd20);
        accept_every = 3;
        cycles(30);
        accept_every = 0;
        cycles(10);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd300);
        accept_every = 3;
        cycles(30);
        drain();

        // Run from the TAP
        tap_request(1'b1, previous);
        model.bist_start();
        if (previous !== 1'b0)
            fail("MBIST_REQ captured 1 before the first request");
        polls = 0;
        do begin
            tap_status(status);
            polls++;
        end while (status[19] && polls < 400);
        if (polls >= 400 || status !== 20'h40000)
            fail($sformatf("TAP-started run ended with status %h after %0d polls", status, polls));
        if (polls < 3)
            fail("TAP-started run not seen running");
        set_bist_tables();

        // Scan test mode holds every memory's enables low, so each read of a
        // run returns a stale word and every macro must report a fail
        drain();
        test_mode = 1'b1;
        model.bist_start();
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        wait_bist_by_register(run_cycles);
        test_mode = 1'b0;
        set_bist_tables();
        reg_expect(ADDR_MBIST_STATUS, 32'h4003_FFFF);
        tap_status(status);
        if (status !== 20'h7FFFF)
            fail($sformatf("TAP MBIST_STATUS %h after a run that failed every macro", status));

        // The next run clears every fail flag
        model.bist_start();
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        reg_expect(ADDR_MBIST_STATUS, 32'hC000_0000);
        wait_bist_by_register(run_cycles);
        set_bist_tables();
        reg_expect(ADDR_MBIST_STATUS, 32'h4000_0000);
        tap_status(status);
        if (status !== 20'h40000)
            fail($sformatf("TAP MBIST_STATUS %h after a clean run", status));

        // Tables loaded again, then core resets with the request held
        build_pools(2);
        load_pool_tables();
        for (int offset = 0; offset < 6; offset++) begin
            @(posedge tck);
            repeat (offset)
                @(posedge core_clk);
            #(core_period / 4.0);
            core_rst_n = 1'b0;
            #100.0;
            @(posedge tck);
            repeat (offset)
                @(posedge core_clk);
            #(core_period / 3.0);
            core_rst_n = 1'b1;
            wait_core_running();
            cycles(20);
            reg_expect(ADDR_MBIST_STATUS, 0);
        end
        cycles(100);
        reg_expect(ADDR_MBIST_STATUS, 0);
        traffic(TRAFFIC_RANDOM, 60);
        cycles(200);
        drain();
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < pool_size[s][b]; i++) begin
                    int word;

                    word = int'(model.lookup_of(s, pool_data[s][b][i]).word);
                    reg_expect_model(table_address(s, b, word, 0));
                    reg_expect_model(table_address(s, b, word, 1));
                end

        // TAP reset while the request is held
        trst_n = 1'b0;
        #100.0;
        trst_n = 1'b1;
        tap_idle_after_reset();
        tap_check_idcode();
        cycles(300);
        reg_expect(ADDR_MBIST_STATUS, 0);
        tap_request(1'b0, previous);
        if (previous !== 1'b0)
            fail("MBIST_REQ not cleared by trst_n");
        cycles(100);
        reg_expect(ADDR_MBIST_STATUS, 0);
        reg_expect_model(table_address(2, 3, int'(model.lookup_of(2, pool_data[2][3][0]).word), 1));
    endtask

    // ========================================================================
    // Run: bc0
    // ========================================================================

    task automatic bc0_in_phase(int phase, int minimum_bcid);
        wait_bc0();
        bc0_minimum_bcid = minimum_bcid;
        bc0_exact_bcid   = -1;
        bc0_phase        = phase;
        wait_bc0();
    endtask

    // A ttc_bc0 while the crossing number is below three is ignored
    task automatic bc0_ignored(int bcid, int phase);
        wait_bc0();
        bc0_exact_bcid = bcid;
        bc0_phase      = phase;
        wait_bc0();
        bc0_exact_bcid = -1;
    endtask

    task automatic run_bc0();
        int empty_crossings;

        prepare(4);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd4);

        // Ignored in the first three crossings after a core reset
        traffic(TRAFFIC_RANDOM, 90);
        core_reset();
        while (core_in_reset)
            @(cycle_done);
        bc0_ignored(0, 1);
        bc0_ignored(1, 2);
        bc0_ignored(2, 0);
        cycles(30);

        // Each phase, with candidates in every surrounding crossing
        accept_every = 3;
        empty_crossings = 0;
        for (int round = 0; round < 4; round++)
            for (int phase = 0; phase < 3; phase++) begin
                traffic(round % 2 ? TRAFFIC_PEAK : TRAFFIC_RANDOM, 100);
                bc0_in_phase(phase, 3);
                for (int c = 0; c < 30; c++) begin
                    @(cycle_done);
                    if (model.trig_valid && model.emitted_captured == 0)
                        empty_crossings++;
                end
                cycles(rand_range(0, 10));
            end
        if (empty_crossings != 0)
            fail($sformatf("%0d crossings without candidates around a ttc_bc0", empty_crossings));
        // Back to back, the second within three crossings and ignored
        bc0_in_phase(1, 3);
        bc0_ignored(1, 1);
        bc0_in_phase(2, 3);
        cycles(60);

        // Across the orbit wrap, where a ttc_bc0 is again ignored
        traffic(TRAFFIC_RANDOM, 15);
        accept_every = 0;
        while (!(model.bcid == 3560))
            @(cycle_done);
        traffic(TRAFFIC_RANDOM, 100);
        accept_every = 3;
        bc0_ignored(0, 2);
        bc0_ignored(2, 1);
        cycles(30);
        bc0_in_phase(1, 3);
        cycles(60);
        drain();
        check_counters();
    endtask

    // ========================================================================
    // Run: readout
    // ========================================================================

    task automatic run_readout();
        prepare(4);
        traffic(TRAFFIC_RANDOM, 70);

        // Latency 0 and 511 in the first crossings after a core reset
        core_reset();
        while (core_in_reset)
            @(cycle_done);
        accept_request = 1'b1;
        cycles(12);
        accept_request = 1'b1;
        cycles(40);
        accept_request = 1'b1;
        cycles(40);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd511);
        accept_every = 3;
        cycles(60);
        accept_every = 0;
        cycles(10);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd5);
        accept_every = 3;
        cycles(90);

        // Back-to-back accepts, the buffer filled past 512 crossings
        accept_every = 0;
        cycles(10);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd17);
        accept_every = 3;
        cycles(600);
        accept_every = 0;
        cycles(10);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd511);
        accept_every = 3;
        cycles(1200);

        // Overrun: accepts every cycle
        accept_every = 1;
        cycles(30);
        accept_every = 0;
        cycles(10);
        reg_expect_model(ADDR_ACCEPT_OVERRUN);
        reg_write(ADDR_ACCEPT_OVERRUN, 32'h0);
        reg_expect(ADDR_ACCEPT_OVERRUN, 0);
        accept_percent = 60;
        cycles(300);
        accept_percent = 0;
        cycles(10);
        reg_expect_model(ADDR_ACCEPT_OVERRUN);

        // A clear while accepts are lost keeps the losses from its own edge on
        accept_every = 1;
        cycles(20);
        begin
            logic [31:0] data;
            logic [31:0] ignored;
            bit          done;
            int unsigned lost_before;
            int unsigned lost_after;

            lost_before = model.accept_overrun;
            reg_transfer(1'b1, ADDR_ACCEPT_OVERRUN, '0, ignored, done);
            lost_after = model.accept_overrun;
            cycles(20);
            accept_every = 0;
            cycles(10);
            reg_read(ADDR_ACCEPT_OVERRUN, data);
            if (data < model.accept_overrun - lost_after || data > model.accept_overrun - lost_before)
                fail($sformatf("ACCEPT_OVERRUN after a clear while accepts were lost read %0d, expected %0d to %0d",
                               data, model.accept_overrun - lost_after, model.accept_overrun - lost_before));
        end
        reg_write(ADDR_ACCEPT_OVERRUN, 32'h0);
        reg_expect(ADDR_ACCEPT_OVERRUN, 0);

        // ro_bcid across ttc_bc0 in each phase, pending reads included
        cycles(10);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd10);
        accept_every = 3;
        for (int phase = 0; phase < 3; phase++) begin
            bc0_in_phase(phase, 3);
            cycles(45);
        end
        accept_every = 0;
        for (int phase = 0; phase < 3; phase++) begin
            accept_percent = 50;
            bc0_in_phase(phase, 3);
            cycles(45);
        end
        accept_percent = 0;
        cycles(10);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd0);
        accept_every = 2;
        for (int phase = 0; phase < 3; phase++) begin
            bc0_in_phase(phase, 3);
            cycles(45);
        end
        drain();
        reg_expect_model(ADDR_ACCEPT_OVERRUN);
    endtask

    // ========================================================================
    // Run: saturation
    // ========================================================================

    // Sustained collisions and an accept every cycle until the lane-1 stale
    // counters and ACCEPT_OVERRUN reach 0xFFFF and stay there
    task automatic run_saturation();
        int cycle_count;

        prepare(2);
        reg_write(ADDR_ACCEPT_LATENCY, 32'd1);
        for (int s = 0; s < 4; s++)
            collision_bank[s] = 3 - s;
        traffic(TRAFFIC_SAME_BANK);
        accept_every = 1;
        cycle_count  = 0;
        while (cycle_count < 140000 && !saturated()) begin
            cycles(1000);
            cycle_count += 1000;
        end
        cycles(500);
        drain();
        $display("saturation: %0d cycles of collisions and accepts", cycle_count + 500);
        if (!saturated())
            fail("counters not saturated after 140,000 cycles");
        check_counters();
        reg_expect_model(ADDR_ACCEPT_OVERRUN);
        for (int s = 0; s < 4; s++)
            reg_expect(sector_address(s, REG_STALE + 1), 32'hFFFF);
        reg_expect(ADDR_ACCEPT_OVERRUN, 32'hFFFF);

        // Any write clears a saturated count
        clear_counters();
        reg_write(ADDR_ACCEPT_OVERRUN, 32'h0);
        check_counters();
        reg_expect(ADDR_ACCEPT_OVERRUN, 32'h0);
    endtask

    function automatic bit saturated();
        for (int s = 0; s < 4; s++)
            if (model.stale_count[s][1] < 'hFFFF)
                return 1'b0;
        return model.accept_overrun >= 'hFFFF;
    endfunction

    // ========================================================================
    // Run: random
    // ========================================================================

    task automatic run_random();
        start_up();
        randomize_address_registers();
        build_pools(8);
        load_pool_tables();
        reg_write(ADDR_ACCEPT_LATENCY, 32'(rand_range(0, 40)));
        for (int round = 0; round < 8; round++) begin
            accept_percent = rand_range(0, 40);
            traffic(TRAFFIC_RANDOM, rand_range(20, 100));
            for (int i = 0; i < 3; i++) begin
                cycles(rand_range(100, 400));
                if (chance(50))
                    bc0_in_phase(rand_range(0, 2), 3);
            end
            drain();
            check_counters();
            if (chance(50))
                clear_counters();
            reg_write(ADDR_ACCEPT_LATENCY, 32'(rand_range(0, 511)));
        end
        reg_expect_model(ADDR_ACCEPT_OVERRUN);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // Watchdog on simulated time
    initial begin
        #3.0e6;
        fail($sformatf("watchdog: test %s still running after 3 ms", test_name));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h1000_0001;
        $display("mtp_tb: test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);


        for (int s = 0; s < 4; s++)
            collision_bank[s] = s;
        case (test_name)
            "workload":   run_workload();
            "collisions": run_collisions();
            "tables":     run_tables();
            "resets":     run_resets();
            "bist":       run_bist();
            "bc0":        run_bc0();
            "readout":    run_readout();
            "random":     run_random();
            "saturation": run_saturation();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        cycles(40);

        $display("mtp_tb: %0d core edges, %0d register accesses, %0d errors", core_edge, reg_accesses, errors);
        $display("FIGURE cycles %0d", core_edge);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
