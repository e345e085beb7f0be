// ============================================================================
// lane_fill_tb.sv   random traffic mixes against the lane-queue full state
// ============================================================================

`timescale 1ns/1ps

module lane_fill_tb;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam real CORE_PERIOD = 8.3167;
    localparam real REG_PERIOD  = 25.0;
    localparam real TCK_PERIOD  = 50.0;

    logic core_clk   = 1'b0;
    logic reg_clk    = 1'b0;
    logic tck        = 1'b0;
    logic core_rst_n = 1'b1;
    logic reg_rst_n  = 1'b1;
    logic trst_n     = 1'b1;

    initial
        forever
            #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    // Off the core clock's edges, as in the main testbench
    initial begin
        #3.1;
        forever
            #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        #7.3;
        forever
            #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic [71:0]  cand_data  [8];
    logic         cand_valid [8];

    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [15:0]  reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         ttc_bc0    = 1'b0;
    logic         ttc_accept = 1'b0;

    logic [127:0] trig_data;
    logic         trig_valid;
    logic [11:0]  trig_bcid;
    logic [127:0] ro_data;
    logic         ro_valid;
    logic [11:0]  ro_bcid;
    logic         tdo;
    logic [19:0]  scan_out;

    initial
        for (int link = 0; link < 8; link++) begin
            cand_data[link]  = '0;
            cand_valid[link] = 1'b0;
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
        .tms         (1'b1),
        .tdi         (1'b0),
        .tdo         (tdo),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (20'd0),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Random numbers
    // ========================================================================

    // xorshift64, one stream for each clock domain, so that the stimulus
    // of a seed is the same in every simulator even where edges coincide
    typedef longint unsigned state_t;

    state_t core_state;
    state_t reg_state;

    function automatic int unsigned next32(ref state_t state);
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state[31:0] ^ state[63:32];
    endfunction

    function automatic int core_range(int low, int high);
        return low + int'(next32(core_state) % (high - low + 1));
    endfunction

    function automatic int reg_range(int low, int high);
        return low + int'(next32(reg_state) % (high - low + 1));
    endfunction

    function automatic bit core_chance(int percent);
        return core_range(0, 99) < percent;
    endfunction

    function automatic bit reg_chance(int percent);
        return reg_range(0, 99) < percent;
    endfunction

    // ========================================================================
    // Mix parameters
    // ========================================================================

    typedef enum int {
        BANKS_SHARED,
        BANKS_RANDOM,
        BANKS_LANE0_HOME,
        BANKS_LANE1_HOME,
        BANKS_MOSTLY_HOME
    } bank_mode_t;

    typedef enum int {
        BC0_NONE,
        BC0_RANDOM,
        BC0_PHASE
    } bc0_mode_t;

    typedef enum int {
        TABLE_NONE,
        TABLE_BACK_TO_BACK,
        TABLE_SHORT_GAPS,
        TABLE_LONG_GAPS
    } table_mode_t;

    bank_mode_t  bank_mode    [4];
    int          home_bank    [4];
    int          move_percent [4];
    int          lane_percent [4][2];

    bc0_mode_t   bc0_mode;
    int          bc0_percent;
    int          bc0_phase;

    table_mode_t table_mode;
    int          table_sector;
    int          table_home_percent;
    int          table_write_percent;
    int          table_gap_max;

    bit          table_accesses_on = 1'b1;

    // The register host reads its own copy, written with nonblocking
    // assignments. Where a reg_clk edge meets a core_clk edge, every
    // simulator then gives the host the values of the cycle before.
    int          host_home_bank [4];
    table_mode_t host_table_mode = TABLE_NONE;
    int          host_table_sector;
    int          host_home_percent;
    int          host_write_percent;
    int          host_gap_max;

    task automatic share_with_host();
        for (int s = 0; s < 4; s++)
            host_home_bank[s] <= home_bank[s];
        host_table_mode    <= table_mode;
        host_table_sector  <= table_sector;
        host_home_percent  <= table_home_percent;
        host_write_percent <= table_write_percent;
        host_gap_max       <= table_gap_max;
    endtask

    // Rates of a lane's candidates, weighted towards busy links
    function automatic int draw_lane_percent();
        case (core_range(0, 8))
            0, 1, 2: return 100;
            3:       return 95;
            4:       return 90;
            5:       return 75;
            6:       return 50;
            7:       return 0;
            default: return core_range(0, 100);
        endcase
    endfunction

    function automatic void draw_mix();
        for (int s = 0; s < 4; s++) begin
            bank_mode[s]    = bank_mode_t'(core_range(0, 4));
            home_bank[s]    = core_range(0, 3);
            move_percent[s] = core_chance(50) ? 0 : core_range(1, 10);
            for (int l = 0; l < 2; l++)
                lane_percent[s][l] = draw_lane_percent();
        end

        bc0_mode    = bc0_mode_t'(core_range(0, 2));
        bc0_percent = core_range(1, 40);
        bc0_phase   = core_range(0, 2);

        table_mode          = table_accesses_on ? table_mode_t'(core_range(0, 3)) : TABLE_NONE;
        table_sector        = core_range(0, 4);
        table_home_percent  = core_range(0, 100);
        table_write_percent = core_range(0, 40);
        case (table_mode)
            TABLE_SHORT_GAPS: table_gap_max = core_range(1, 4);
            TABLE_LONG_GAPS:  table_gap_max = core_range(5, 60);
            default:          table_gap_max = 0;
        endcase
    endfunction

    // ========================================================================
    // Candidate words
    // ========================================================================

    // With the reset thresholds (512 apart) the bank is inner_x[11:10].
    // The other fields are random; the table contents do not matter here.
    function automatic logic [71:0] candidate_word(int bank);
        logic [71:0] word;

        word[71:64] = 8'(next32(core_state));
        word[63:32] = next32(core_state);
        word[31:0]  = next32(core_state);
        word[11:10] = 2'(bank);
        return word;
    endfunction

    function automatic int lane_bank(int sector, int lane);
        case (bank_mode[sector])
            BANKS_SHARED:      return home_bank[sector];
            BANKS_LANE0_HOME:  return lane == 0 ? home_bank[sector] : core_range(0, 3);
            BANKS_LANE1_HOME:  return lane == 1 ? home_bank[sector] : core_range(0, 3);
            BANKS_MOSTLY_HOME: return core_chance(75) ? home_bank[sector] : core_range(0, 3);
            default:           return core_range(0, 3);
        endcase
    endfunction

    // ========================================================================
    // Core-domain stimulus, driven at the falling edge
    // ========================================================================

    function automatic void drive_core_cycle();
        for (int s = 0; s < 4; s++) begin
            if (move_percent[s] > 0 && core_chance(move_percent[s]))
                home_bank[s] = core_range(0, 3);
            for (int l = 0; l < 2; l++) begin
                int bank;

                cand_valid[2 * s + l] = core_chance(lane_percent[s][l]);
                bank                  = lane_bank(s, l);
                cand_data[2 * s + l]  = candidate_word(bank);
            end
        end

        // A ttc_bc0 in crossings 0 to 2 is ignored by the design, so the
        // phase mode simply asks again in every matching cycle.
        case (bc0_mode)
            BC0_RANDOM: ttc_bc0 = core_chance(bc0_percent);
            BC0_PHASE:  ttc_bc0 = int'(dut.u_crossing.phase) == bc0_phase;
            default:    ttc_bc0 = 1'b0;
        endcase

        ttc_accept = core_chance(10);
    endfunction

    // ========================================================================
    // Register port host
    // ========================================================================

    longint table_requests = 0;
    longint other_requests = 0;

    function automatic logic [15:0] table_address(int sector, int bank, int word, int half);
        return {1'b0, 2'(sector), 1'b0, 2'(bank), 9'(word), 1'(half)};
    endfunction

    // One four-phase transfer
    task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        int waited;

        @(negedge reg_clk);
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited    = 0;
        do begin
            @(posedge reg_clk);
            if (++waited > 1000)
                $fatal(1, "lane_fill: no reg_ack for address %h", address);
        end while (reg_ack !== 1'b1);
        read_data = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited  = 0;
        do begin
            @(posedge reg_clk);
            if (++waited > 1000)
                $fatal(1, "lane_fill: reg_ack stuck high after address %h", address);
        end while (reg_ack !== 1'b0);
    endtask

    // Table accesses of the mix's sector (4 draws a random sector each
    // time), mostly on that sector's home bank; now and then a counter read
    // instead, which spaces the table accesses differently. Each draw is a
    // statement of its own, since the order in which a simulator evaluates
    // the arguments of one call is not defined.
    task automatic register_host();
        logic [31:0] ignored;

        forever begin
            int          sector;
            int          bank;
            int          word;
            int          half;
            int          gap;
            bit          write;
            logic [31:0] data;

            if (host_table_mode == TABLE_NONE) begin
                @(negedge reg_clk);
                continue;
            end

            sector = host_table_sector == 4 ? reg_range(0, 3) : host_table_sector;
            bank   = reg_chance(host_home_percent) ? host_home_bank[sector] : reg_range(0, 3);
            if (reg_chance(10)) begin
                word = reg_range(0, 3);
                reg_transfer(1'b0, {1'b0, 2'(sector), 13'h1010 + 13'(word)}, '0, ignored);
                other_requests++;
            end else begin
                write = reg_chance(host_write_percent);
                word  = reg_range(0, 511);
                half  = reg_range(0, 1);
                data  = next32(reg_state);
                reg_transfer(write, table_address(sector, bank, word, half), data, ignored);
                table_requests++;
            end
            gap = reg_range(0, host_gap_max);
            repeat (gap)
                @(negedge reg_clk);
        end
    endtask

    // A BIST run writes every bank, so that table reads, and the results
    // and their ordering checks at the top, carry no unknown values.
    task automatic write_banks_by_bist();
        logic [31:0] status;

        reg_transfer(1'b1, 16'h8002, 32'h1, status);
        for (int poll = 0; poll < 400; poll++) begin
            reg_transfer(1'b0, 16'h8003, '0, status);
            if (status[31:30] == 2'b01) begin
                if (status[17:0] != 18'd0)
                    $fatal(1, "lane_fill: BIST failed on macros %h", status[17:0]);
                return;
            end
        end
        $fatal(1, "lane_fill: BIST run did not end, MBIST_STATUS %h", status);
    endtask

    // ========================================================================
    // Monitors
    // ========================================================================

    // A queue is full at an edge when it holds QUEUE_DEPTH entries and its
    // head is not granted there; an arriving candidate is then discarded.
    logic [3:0][1:0]      queue_full;
    logic [3:0][1:0]      queue_discard;
    logic [3:0][1:0][3:0] queue_entries;
    logic [3:0]           table_valid;
    logic [3:0][1:0]      table_bank;
    logic [3:0][1:0]      lane0_bank;
    logic [3:0][1:0]      lane1_bank;
    logic [3:0][1:0]      head_valid;
    logic [3:0][1:0]      granted;

    assign queue_full[0][0] = dut.u_sector0.g_lane[0].u_queue.full;
    assign queue_full[0][1] = dut.u_sector0.g_lane[1].u_queue.full;
    assign queue_full[1][0] = dut.u_sector1.g_lane[0].u_queue.full;
    assign queue_full[1][1] = dut.u_sector1.g_lane[1].u_queue.full;
    assign queue_full[2][0] = dut.u_sector2.g_lane[0].u_queue.full;
    assign queue_full[2][1] = dut.u_sector2.g_lane[1].u_queue.full;
    assign queue_full[3][0] = dut.u_sector3.g_lane[0].u_queue.full;
    assign queue_full[3][1] = dut.u_sector3.g_lane[1].u_queue.full;

    assign queue_discard[0][0] = dut.u_sector0.g_lane[0].u_queue.full_event;
    assign queue_discard[0][1] = dut.u_sector0.g_lane[1].u_queue.full_event;
    assign queue_discard[1][0] = dut.u_sector1.g_lane[0].u_queue.full_event;
    assign queue_discard[1][1] = dut.u_sector1.g_lane[1].u_queue.full_event;
    assign queue_discard[2][0] = dut.u_sector2.g_lane[0].u_queue.full_event;
    assign queue_discard[2][1] = dut.u_sector2.g_lane[1].u_queue.full_event;
    assign queue_discard[3][0] = dut.u_sector3.g_lane[0].u_queue.full_event;
    assign queue_discard[3][1] = dut.u_sector3.g_lane[1].u_queue.full_event;

    // Entries held: the head and the slots behind it
    assign queue_entries[0][0] = 4'(dut.u_sector0.g_lane[0].u_queue.head_valid) + 4'(dut.u_sector0.g_lane[0].u_queue.count);
    assign queue_entries[0][1] = 4'(dut.u_sector0.g_lane[1].u_queue.head_valid) + 4'(dut.u_sector0.g_lane[1].u_queue.count);
    assign queue_entries[1][0] = 4'(dut.u_sector1.g_lane[0].u_queue.head_valid) + 4'(dut.u_sector1.g_lane[0].u_queue.count);
    assign queue_entries[1][1] = 4'(dut.u_sector1.g_lane[1].u_queue.head_valid) + 4'(dut.u_sector1.g_lane[1].u_queue.count);
    assign queue_entries[2][0] = 4'(dut.u_sector2.g_lane[0].u_queue.head_valid) + 4'(dut.u_sector2.g_lane[0].u_queue.count);
    assign queue_entries[2][1] = 4'(dut.u_sector2.g_lane[1].u_queue.head_valid) + 4'(dut.u_sector2.g_lane[1].u_queue.count);
    assign queue_entries[3][0] = 4'(dut.u_sector3.g_lane[0].u_queue.head_valid) + 4'(dut.u_sector3.g_lane[0].u_queue.count);
    assign queue_entries[3][1] = 4'(dut.u_sector3.g_lane[1].u_queue.head_valid) + 4'(dut.u_sector3.g_lane[1].u_queue.count);

    assign table_valid[0] = dut.u_sector0.table_valid;
    assign table_valid[1] = dut.u_sector1.table_valid;
    assign table_valid[2] = dut.u_sector2.table_valid;
    assign table_valid[3] = dut.u_sector3.table_valid;

    assign table_bank[0] = dut.u_sector0.table_bank;
    assign table_bank[1] = dut.u_sector1.table_bank;
    assign table_bank[2] = dut.u_sector2.table_bank;
    assign table_bank[3] = dut.u_sector3.table_bank;

    assign lane0_bank[0] = dut.u_sector0.g_lane[0].u_queue.head_bank;
    assign lane0_bank[1] = dut.u_sector1.g_lane[0].u_queue.head_bank;
    assign lane0_bank[2] = dut.u_sector2.g_lane[0].u_queue.head_bank;
    assign lane0_bank[3] = dut.u_sector3.g_lane[0].u_queue.head_bank;

    assign lane1_bank[0] = dut.u_sector0.g_lane[1].u_queue.head_bank;
    assign lane1_bank[1] = dut.u_sector1.g_lane[1].u_queue.head_bank;
    assign lane1_bank[2] = dut.u_sector2.g_lane[1].u_queue.head_bank;
    assign lane1_bank[3] = dut.u_sector3.g_lane[1].u_queue.head_bank;

    assign head_valid[0] = {dut.u_sector0.g_lane[1].u_queue.head_valid, dut.u_sector0.g_lane[0].u_queue.head_valid};
    assign head_valid[1] = {dut.u_sector1.g_lane[1].u_queue.head_valid, dut.u_sector1.g_lane[0].u_queue.head_valid};
    assign head_valid[2] = {dut.u_sector2.g_lane[1].u_queue.head_valid, dut.u_sector2.g_lane[0].u_queue.head_valid};
    assign head_valid[3] = {dut.u_sector3.g_lane[1].u_queue.head_valid, dut.u_sector3.g_lane[0].u_queue.head_valid};

    assign granted[0] = {dut.u_sector0.g_lane[1].u_queue.pop, dut.u_sector0.g_lane[0].u_queue.pop};
    assign granted[1] = {dut.u_sector1.g_lane[1].u_queue.pop, dut.u_sector1.g_lane[0].u_queue.pop};
    assign granted[2] = {dut.u_sector2.g_lane[1].u_queue.pop, dut.u_sector2.g_lane[0].u_queue.pop};
    assign granted[3] = {dut.u_sector3.g_lane[1].u_queue.pop, dut.u_sector3.g_lane[0].u_queue.pop};

    bit     monitoring = 1'b0;
    int     mix        = 0;
    longint edges      = 0;

    longint full_edges   [4][2];
    longint discards     [4][2];
    int     most_entries [4][2];
    longint first_fill   [4];

    // Bank cycles taken by table accesses: the longest run of edges that
    // one sector's control port holds its bank, and the fewest edges from
    // one access's first edge to the next in any sector. Lane 0's run
    // counts the edges of its head's bank held for the table at a stretch.
    longint table_edges   = 0;
    int     hold_run      [4];
    int     lane0_run     [4];
    int     hold_longest  = 0;
    longint last_access   = -1;
    longint closest_apart = -1;

    // Edges at which lane 0's head is not granted, by what took its bank,
    // and the longest run of them
    longint lost_to_lane1 = 0;
    longint lost_to_table = 0;
    longint lost_other    = 0;
    int     wait_run      [4];
    int     wait_longest  = 0;

    initial
        for (int s = 0; s < 4; s++) begin
            first_fill[s] = -1;
            hold_run[s]   = 0;
            lane0_run[s]  = 0;
            wait_run[s]   = 0;
            for (int l = 0; l < 2; l++) begin
                full_edges[s][l]   = 0;
                discards[s][l]     = 0;
                most_entries[s][l] = 0;
            end
        end

    // The design's state is settled half a cycle after the rising edge and
    // holds until the next, whose full state is sampled here.
    always @(negedge core_clk) begin
        if (monitoring) begin
            edges++;
            for (int s = 0; s < 4; s++) begin
                for (int l = 0; l < 2; l++) begin
                    if ($isunknown(queue_full[s][l]))
                        $fatal(1, "lane_fill: unknown full state in sector %0d lane %0d at edge %0d", s, l, edges);
                    if (int'(queue_entries[s][l]) > most_entries[s][l])
                        most_entries[s][l] = int'(queue_entries[s][l]);
                    if (queue_discard[s][l])
                        discards[s][l]++;
                    if (queue_full[s][l])
                        full_edges[s][l]++;
                end
                if (table_valid[s]) begin
                    table_edges++;
                    if (hold_run[s] == 0) begin
                        if (last_access >= 0 && (closest_apart < 0 || edges - last_access < closest_apart))
                            closest_apart = edges - last_access;
                        last_access = edges;
                    end
                    hold_run[s]++;
                    if (hold_run[s] > hold_longest)
                        hold_longest = hold_run[s];
                end else begin
                    hold_run[s] = 0;
                end
                if (table_valid[s] && table_bank[s] == lane0_bank[s])
                    lane0_run[s]++;
                else
                    lane0_run[s] = 0;
                if (head_valid[s][0] && !granted[s][0]) begin
                    if (table_valid[s] && table_bank[s] == lane0_bank[s])
                        lost_to_table++;
                    else if (head_valid[s][1] && granted[s][1] && lane1_bank[s] == lane0_bank[s])
                        lost_to_lane1++;
                    else
                        lost_other++;
                    wait_run[s]++;
                    if (wait_run[s] > wait_longest)
                        wait_longest = wait_run[s];
                end else begin
                    wait_run[s] = 0;
                end
                if (queue_full[s][0] && first_fill[s] < 0) begin
                    first_fill[s] = edges;
                    $display("ERROR sector %0d lane 0 queue full at edge %0d (mix %0d, head on bank %0d, held for the table for the last %0d edges)",
                             s, edges, mix, lane0_bank[s], lane0_run[s]);
                end
            end
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    int     seed  = 1;
    int     mixes = 6000;
    longint lane0_total;
    longint lane1_total;
    longint lane0_discards;
    longint lane1_discards;
    int     lane0_most;
    int     lane1_most;
    bit     failed;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("mixes=%d", mixes));
        if ($test$plusargs("no_table_accesses"))
            table_accesses_on = 1'b0;
        if (seed == 0)
            $fatal(1, "lane_fill: seed 0 leaves the generator at 0");
        core_state = state_t'(seed) * 64'h9E37_79B9_7F4A_7C15;
        reg_state  = core_state ^ 64'hD1B5_4A32_D192_ED03;
        table_mode = TABLE_NONE;

        // Resets fall after time 0 so that asynchronous clears see an edge
        #1;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        trst_n     = 1'b0;
        #(200.0 + CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        #3.7;
        reg_rst_n  = 1'b1;
        #5.1;
        trst_n     = 1'b1;
        repeat (8)
            @(posedge core_clk);
        write_banks_by_bist();

        fork
            register_host();
        join_none

        @(posedge core_clk);
        monitoring = 1'b1;
        for (mix = 0; mix < mixes; mix++) begin
            int length;

            length = core_range(100, 500);
            draw_mix();
            repeat (length) begin
                @(negedge core_clk);
                drive_core_cycle();
                share_with_host();
            end
        end

        // Traffic off, and the queues drained under the monitors
        @(negedge core_clk);
        for (int link = 0; link < 8; link++)
            cand_valid[link] = 1'b0;
        ttc_bc0    = 1'b0;
        table_mode = TABLE_NONE;
        share_with_host();
        repeat (40)
            @(negedge core_clk);
        monitoring = 1'b0;

        lane0_total    = 0;
        lane1_total    = 0;
        lane0_discards = 0;
        lane1_discards = 0;
        lane0_most     = 0;
        lane1_most     = 0;
        for (int s = 0; s < 4; s++) begin
            lane0_total    += full_edges[s][0];
            lane1_total    += full_edges[s][1];
            lane0_discards += discards[s][0];
            lane1_discards += discards[s][1];
            if (most_entries[s][0] > lane0_most)
                lane0_most = most_entries[s][0];
            if (most_entries[s][1] > lane1_most)
                lane1_most = most_entries[s][1];
        end

        $display("lane_fill: seed %0d, %0d mixes, %0d core edges, %0.3f us", seed, mix, edges, $realtime / 1000.0);
        $display("lane_fill: %0d table accesses and %0d other register accesses, %0d bank edges",
                 table_requests, other_requests, table_edges);
        $display("lane_fill: edges between table accesses at least %0d, edges of one bank hold at most %0d",
                 closest_apart, hold_longest);
        for (int s = 0; s < 4; s++)
            $display("lane_fill: sector %0d full edges lane 0 %0d, lane 1 %0d; full discards %0d, %0d; most entries %0d, %0d",
                     s, full_edges[s][0], full_edges[s][1], discards[s][0], discards[s][1],
                     most_entries[s][0], most_entries[s][1]);
        $display("lane_fill: lane 0 head not granted at %0d edges to an older lane 1 head, %0d to a table access, %0d otherwise, at most %0d in a row",
                 lost_to_lane1, lost_to_table, lost_other, wait_longest);
        $display("lane_fill: lane 0 full edges %0d, full discards %0d, most entries %0d",
                 lane0_total, lane0_discards, lane0_most);
        $display("lane_fill: lane 1 full edges %0d, full discards %0d, most entries %0d",
                 lane1_total, lane1_discards, lane1_most);

        failed = 1'b0;
        if (mix == 0 || edges == 0) begin
            $display("ERROR no traffic mix was simulated");
            failed = 1'b1;
        end
        if (lane0_total != 0)
            failed = 1'b1;
        for (int s = 0; s < 4; s++)
            if (mix > 0 && full_edges[s][1] == 0) begin
                $display("ERROR sector %0d lane 1 queue never full, so the run reached no full queue there", s);
                failed = 1'b1;
            end
        if (failed)
            $display("LANE FILL FAIL");
        else
            $display("LANE FILL PASS");
        $finish;
    end

endmodule
