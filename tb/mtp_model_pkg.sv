// ============================================================================
// mtp_model_pkg.sv   cycle reference model of Lenana-MTP at its pins
// ============================================================================

package mtp_model_pkg;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int          QUEUE_DEPTH     = 8;
    localparam int          ORBIT_LENGTH    = 3564;
    localparam longint      ENTRY_DELAY     = 3;
    localparam longint      LAST_GRANT      = 11;
    localparam longint      OUTPUT_DELAY    = 21;
    localparam longint      FIRST_CAPTURE   = 3;
    localparam longint      COUNTER_START   = 2;
    localparam int          CROSSING_SLOTS  = 32;
    localparam int          READOUT_DEPTH   = 512;

    localparam logic [31:0] DESIGN_ID       = 32'h4D54_5031;
    localparam logic [31:0] TAP_IDCODE      = 32'h14D5_4001;
    localparam logic [63:0] BIST_BACKGROUND = 64'h5555_5555_5555_5555;

    // Top register addresses
    localparam logic [15:0] ADDR_ID             = 16'h8000;
    localparam logic [15:0] ADDR_ACCEPT_LATENCY = 16'h8001;
    localparam logic [15:0] ADDR_MBIST_CTRL     = 16'h8002;
    localparam logic [15:0] ADDR_MBIST_STATUS   = 16'h8003;
    localparam logic [15:0] ADDR_DISCARD_STATUS = 16'h8004;
    localparam logic [15:0] ADDR_ACCEPT_OVERRUN = 16'h8005;

    // Sector register offsets
    localparam int          REG_ETA_THR     = 'h1000;
    localparam int          REG_TILE_SCALE  = 'h1008;
    localparam int          REG_STALE       = 'h1010;
    localparam int          REG_FULL        = 'h1012;

    // ========================================================================
    // Types
    // ========================================================================

    typedef struct {
        int unsigned tile;
        int unsigned bank;
        int unsigned word;
        int unsigned row;
        int unsigned column;
        int unsigned fx;
        int unsigned fy;
        bit          charge;
        int unsigned quality_sum;
    } lookup_t;

    typedef struct {
        longint      capture;
        longint      first_edge;
        int          serial;
        lookup_t     lookup;
    } entry_t;

    typedef struct {
        bit          used;
        longint      first_edge;
        int unsigned bcid;
        logic [31:0] best [4][2];
        int          captured;
        int          discarded;
    } crossing_t;

    // ========================================================================
    // Register and address helpers
    // ========================================================================

    function automatic logic [15:0] sector_address(int sector, int offset);
        return {1'b0, 2'(sector), 13'(offset)};
    endfunction

    function automatic logic [15:0] table_address(int sector, int bank, int word, int half);
        return {1'b0, 2'(sector), 1'b0, 2'(bank), 9'(word), 1'(half)};
    endfunction

    // ========================================================================
    // Address generation
    // ========================================================================

    function automatic lookup_t address_of(logic [71:0] data,
                                           logic [11:0] thresholds [7],
                                           logic [15:0] scales [8]);
        lookup_t     result;
        int          inner_x;
        int          middle_x;
        int          outer_x;
        int          inner_angle;
        int          outer_angle;
        int          sagitta;
        int          angle_difference;
        int          y;
        int          x;

        inner_x     = int'(data[11:0]);
        middle_x    = int'(data[35:24]);
        outer_x     = int'(data[59:48]);
        inner_angle = int'($signed(data[19:12]));
        outer_angle = int'($signed(data[67:60]));

        sagitta          = 2 * middle_x - inner_x - outer_x;
        angle_difference = outer_angle - inner_angle;

        result.tile = 0;
        for (int k = 0; k < 7; k++)
            if (inner_x >= int'(thresholds[k]))
                result.tile++;
        result.quality_sum = int'(data[23:20]) + int'(data[47:44]) + int'(data[71:68]);

        y = ((sagitta < 0 ? -sagitta : sagitta) * int'(scales[result.tile][7:0])) >>> 6;
        x = ((angle_difference < 0 ? -angle_difference : angle_difference)
             * int'(scales[result.tile][15:8])) >>> 2;
        if (y > 4095)
            y = 4095;
        if (x > 4095)
            x = 4095;

        result.row    = y >> 8;
        result.fy     = y & 255;
        result.column = x >> 8;
        result.fx     = x & 255;
        result.bank   = result.tile >> 1;
        result.word   = ((result.tile & 1) << 8) | (result.row << 4) | result.column;
        result.charge = sagitta < 0;
        return result;
    endfunction

    // ========================================================================
    // Interpolation, rank and result word
    // ========================================================================

    function automatic logic [15:0] charge_over_momentum(logic [63:0] entry_word, lookup_t lookup);
        longint base;
        longint c1;
        longint c2;
        longint c3;
        longint fx;
        longint fy;
        longint sum;
        longint value;

        base = longint'($signed(entry_word[15:0]));
        c1   = longint'($signed(entry_word[31:16]));
        c2   = longint'($signed(entry_word[47:32]));
        c3   = longint'($signed(entry_word[63:48]));
        fx   = longint'(lookup.fx);
        fy   = longint'(lookup.fy);

        sum   = base * 65536 + (c1 * fx + c2 * fy) * 256 + c3 * fx * fy;
        value = sum >>> 16;
        if (lookup.charge)
            value = -value;
        if (value > 32767)
            value = 32767;
        if (value < -32767)
            value = -32767;
        return 16'(value);
    endfunction

    function automatic logic [8:0] rank_of(logic [15:0] qp, int unsigned quality_sum);
        int magnitude;
        int pt_class;

        magnitude = int'($signed(qp));
        if (magnitude < 0)
            magnitude = -magnitude;
        pt_class = 31 - (magnitude >> 10);
        return {5'(pt_class), 4'(quality_sum >> 2)};
    endfunction

    function automatic logic [31:0] result_word(logic [63:0] entry_word, lookup_t lookup, int lane);
        logic [15:0] qp;

        qp = charge_over_momentum(entry_word, lookup);
        return {1'b1, 2'b00, 1'(lane), 3'(lookup.tile), rank_of(qp, lookup.quality_sum), qp};
    endfunction

    // Valid results come before empty slots, then the larger rank.
    function automatic logic [9:0] sort_key(logic [31:0] word);
        return {word[31], word[24:16]};
    endfunction

    // ========================================================================
    // Model
    // ========================================================================

    class mtp_model;

        // Contents that survive a core reset
        logic [63:0]  table_mem [4][4][512];

        // Registers
        logic [11:0]  eta_threshold [4][7];
        logic [15:0]  tile_scale [4][8];
        int unsigned  stale_count [4][2];
        int unsigned  full_count [4][2];
        logic [7:0]   discard_status;
        logic [8:0]   accept_latency;
        int unsigned  accept_overrun;

        // Time base, edges since the first edge that sampled core_rst_n high
        longint       edge_count;

        // Crossing counter, as seen in the cycle before the next edge
        int unsigned  phase;
        int unsigned  bcid;
        int           serial;
        crossing_t    crossings [CROSSING_SLOTS];

        // Sectors
        entry_t       pipe [4][2][4];
        bit           pipe_valid [4][2][4];
        entry_t       lane_queue [4][2][QUEUE_DEPTH];
        int           lane_count [4][2];
        int           control_bank [4];

        // Readout
        logic [127:0] history_data [READOUT_DEPTH];
        int unsigned  history_bcid [READOUT_DEPTH];
        int unsigned  write_pointer;
        int unsigned  fill_count;
        bit           request_pending;
        longint       last_write_edge;
        int unsigned  latest_bcid;
        bit           read_scheduled;
        logic [127:0] read_data;
        int unsigned  read_bcid;

        // BIST run in progress, as the testbench places it
        bit           bist_active;

        // Outputs for the cycle after the latest edge
        bit           trig_valid;
        logic [127:0] trig_data;
        logic [11:0]  trig_bcid;
        bit           ro_valid;
        logic [127:0] ro_data;
        logic [11:0]  ro_bcid;

        // Events of the latest edge
        int           stale_events [4][2];
        bit           full_events [4][2];
        int           grants [4];
        bit           overrun_event;
        bit           read_served;

        // Grant slack of each lane at the latest edge, -1 without a grant
        int           grant_slack [4][2];

        // Tally of the crossing output at the latest edge
        int           emitted_captured;
        int           emitted_discarded;

        function new();
            for (int s = 0; s < 4; s++)
                for (int b = 0; b < 4; b++)
                    for (int w = 0; w < 512; w++)
                        table_mem[s][b][w] = '0;
            trig_data = '0;
            trig_bcid = '0;
            core_reset();
        endfunction

        // ====================================================================
        // Core reset
        // ====================================================================

        function void core_reset();
            for (int s = 0; s < 4; s++) begin
                for (int k = 0; k < 7; k++)
                    eta_threshold[s][k] = 12'(512 * (k + 1));
                for (int t = 0; t < 8; t++)
                    tile_scale[s][t] = 16'h4040;
                for (int l = 0; l < 2; l++) begin
                    stale_count[s][l] = 0;
                    full_count[s][l]  = 0;
                    lane_count[s][l]  = 0;
                    for (int i = 0; i < 4; i++)
                        pipe_valid[s][l][i] = 1'b0;
                end
                control_bank[s] = -1;
            end
            discard_status  = '0;
            accept_latency  = '0;
            accept_overrun  = 0;

            edge_count      = 0;
            phase           = 0;
            bcid            = 0;
            serial          = -1;
            for (int c = 0; c < CROSSING_SLOTS; c++)
                crossings[c].used = 1'b0;

            write_pointer   = 0;
            fill_count      = 0;
            request_pending = 1'b0;
            last_write_edge = -10;
            latest_bcid     = 0;
            read_scheduled  = 1'b0;
            bist_active     = 1'b0;

            trig_valid      = 1'b0;
            ro_valid        = 1'b0;
            ro_data         = '0;
            ro_bcid         = '0;
        endfunction

        // ====================================================================
        // Register accesses, applied when they are performed
        // ====================================================================

        function void register_write(logic [15:0] address, logic [31:0] data);
            int sector;
            int offset;

            if (address[15]) begin
                case (address)
                    ADDR_ACCEPT_LATENCY: accept_latency = data[8:0];
                    ADDR_DISCARD_STATUS: discard_status = discard_status & ~data[7:0];
                    ADDR_ACCEPT_OVERRUN: accept_overrun = 0;
                    default: ;
                endcase
                return;
            end

            sector = int'(address[14:13]);
            offset = int'(address[12:0]);
            if (!address[12]) begin
                if (bist_active)
                    return;
                if (address[0])
                    table_mem[sector][address[11:10]][address[9:1]][63:32] = data;
                else
                    table_mem[sector][address[11:10]][address[9:1]][31:0] = data;
                return;
            end
            if (offset >= REG_ETA_THR && offset < REG_ETA_THR + 7)
                eta_threshold[sector][offset - REG_ETA_THR] = data[11:0];
            else if (offset >= REG_TILE_SCALE && offset < REG_TILE_SCALE + 8)
                tile_scale[sector][offset - REG_TILE_SCALE] = data[15:0];
            else if (offset >= REG_STALE && offset < REG_STALE + 2)
                stale_count[sector][offset - REG_STALE] = 0;
            else if (offset >= REG_FULL && offset < REG_FULL + 2)
                full_count[sector][offset - REG_FULL] = 0;
        endfunction

        // Expected read data of every register that the traffic does not
        // change; MBIST_CTRL and MBIST_STATUS are left to the testbench.
        function logic [31:0] register_read(logic [15:0] address);
            int sector;
            int offset;

            if (address[15]) begin
                case (address)
                    ADDR_ID:             return DESIGN_ID;
                    ADDR_ACCEPT_LATENCY: return {23'b0, accept_latency};
                    ADDR_DISCARD_STATUS: return {24'b0, discard_status};
                    ADDR_ACCEPT_OVERRUN: return {16'b0, 16'(accept_overrun)};
                    default:             return '0;
                endcase
            end

            sector = int'(address[14:13]);
            offset = int'(address[12:0]);
            if (!address[12]) begin
                if (bist_active)
                    return '0;
                return address[0] ? table_mem[sector][address[11:10]][address[9:1]][63:32]
                                  : table_mem[sector][address[11:10]][address[9:1]][31:0];
            end
            if (offset >= REG_ETA_THR && offset < REG_ETA_THR + 7)
                return {20'b0, eta_threshold[sector][offset - REG_ETA_THR]};
            if (offset >= REG_TILE_SCALE && offset < REG_TILE_SCALE + 8)
                return {16'b0, tile_scale[sector][offset - REG_TILE_SCALE]};
            if (offset >= REG_STALE && offset < REG_STALE + 2)
                return 32'(stale_count[sector][offset - REG_STALE]);
            if (offset >= REG_FULL && offset < REG_FULL + 2)
                return 32'(full_count[sector][offset - REG_FULL]);
            return '0;
        endfunction

        // A control-port table access that competes at the next edge
        function void control_request(int sector, int bank);
            control_bank[sector] = bank;
        endfunction

        function lookup_t lookup_of(int sector, logic [71:0] data);
            return address_of(data, eta_threshold[sector], tile_scale[sector]);
        endfunction

        function logic [31:0] predict(int sector, int lane, logic [71:0] data);
            lookup_t lookup;

            lookup = lookup_of(sector, data);
            return result_word(table_mem[sector][lookup.bank][lookup.word], lookup, lane);
        endfunction

        // ====================================================================
        // BIST, as placed by the testbench
        // ====================================================================

        function void bist_start();
            bist_active = 1'b1;
            fill_count  = 0;
        endfunction

        function void bist_end();
            bist_active = 1'b0;
            for (int s = 0; s < 4; s++)
                for (int b = 0; b < 4; b++)
                    for (int w = 0; w < 512; w++)
                        table_mem[s][b][w] = BIST_BACKGROUND;
        endfunction

        // ====================================================================
        // One core edge
        // ====================================================================

        function void step(logic [71:0] cand_data [8], logic cand_valid [8], bit bc0, bit accept);
            bit          write_edge;
            bit          read_slot;
            int unsigned cycle_phase;
            int unsigned cycle_bcid;

            edge_count++;
            trig_valid    = 1'b0;
            ro_valid      = 1'b0;
            overrun_event = 1'b0;
            read_served   = 1'b0;
            for (int s = 0; s < 4; s++) begin
                grants[s] = 0;
                for (int l = 0; l < 2; l++) begin
                    stale_events[s][l] = 0;
                    full_events[s][l]  = 1'b0;
                    grant_slack[s][l]  = -1;
                end
            end

            // Readout register, loaded one edge after its read slot
            if (read_scheduled) begin
                ro_valid       = 1'b1;
                ro_data        = read_data;
                ro_bcid        = 12'(read_bcid);
                read_scheduled = 1'b0;
            end

            if (edge_count < COUNTER_START) begin
                clear_control();
                return;
            end

            cycle_phase = phase;
            cycle_bcid  = bcid;

            // Sectors
            if (edge_count >= FIRST_CAPTURE) begin
                if (cycle_phase == 0)
                    open_crossing(cycle_bcid);
                sectors(cand_data, cand_valid);
            end
            clear_control();

            // Trigger output and readout write
            write_edge = 1'b0;
            for (int c = 0; c < CROSSING_SLOTS; c++)
                if (crossings[c].used && crossings[c].first_edge + OUTPUT_DELAY == edge_count) begin
                    emit(c);
                    write_edge = 1'b1;
                end

            // Readout request
            read_slot = (last_write_edge == edge_count - 1) && !write_edge;
            if (read_slot && request_pending) begin
                serve_read();
                read_served     = 1'b1;
                request_pending = 1'b0;
            end
            if (accept) begin
                if (request_pending) begin
                    overrun_event = 1'b1;
                    if (accept_overrun < 'hFFFF)
                        accept_overrun++;
                end
                request_pending = 1'b1;
            end
            if (write_edge)
                last_write_edge = edge_count;

            // Crossing counter for the next cycle
            if (edge_count == COUNTER_START) begin
                phase = 0;
                bcid  = 0;
            end else if (bc0 && cycle_bcid > 2) begin
                phase = 0;
                bcid  = 0;
            end else if (cycle_phase == 2) begin
                phase = 0;
                bcid  = (cycle_bcid + 1) % ORBIT_LENGTH;
            end else begin
                phase = cycle_phase + 1;
            end
        endfunction

        function void clear_control();
            for (int s = 0; s < 4; s++)
                control_bank[s] = -1;
        endfunction

        function void open_crossing(int unsigned number);
            int slot;

            serial++;
            slot = serial % CROSSING_SLOTS;
            crossings[slot].used       = 1'b1;
            crossings[slot].first_edge = edge_count;
            crossings[slot].bcid       = number;
            crossings[slot].captured  = 0;
            crossings[slot].discarded = 0;
            for (int s = 0; s < 4; s++)
                for (int k = 0; k < 2; k++)
                    crossings[slot].best[s][k] = '0;
        endfunction

        // ====================================================================
        // Lane queues, arbitration and sorting
        // ====================================================================

        function void sectors(logic [71:0] cand_data [8], logic cand_valid [8]);
            int     slot;
            int     granted_lane [4];
            int     index;
            entry_t head [2];
            bit     has_head [2];
            entry_t arriving;

            slot = int'(edge_count % 4);
            for (int s = 0; s < 4; s++) begin

                // Stale entries leave together from the front
                for (int l = 0; l < 2; l++) begin
                    int expired;

                    expired = 0;
                    while (expired < lane_count[s][l] &&
                           lane_queue[s][l][expired].first_edge < edge_count - LAST_GRANT)
                        expired++;
                    for (int i = 0; i < expired; i++)
                        crossings[lane_queue[s][l][i].serial % CROSSING_SLOTS].discarded++;
                    if (expired > 0) begin
                        for (int i = 0; i + expired < lane_count[s][l]; i++)
                            lane_queue[s][l][i] = lane_queue[s][l][i + expired];
                        lane_count[s][l] -= expired;
                        stale_events[s][l] = expired;
                        stale_count[s][l]  = (stale_count[s][l] + expired > 'hFFFF) ? 'hFFFF
                                           : stale_count[s][l] + expired;
                        discard_status[s] = 1'b1;
                    end
                    has_head[l] = lane_count[s][l] > 0;
                    if (has_head[l])
                        head[l] = lane_queue[s][l][0];
                end

                // One grant a bank, the control port first, then the older head
                for (int b = 0; b < 4; b++)
                    granted_lane[b] = -1;
                for (int l = 0; l < 2; l++) begin
                    int b;

                    if (!has_head[l])
                        continue;
                    b = int'(head[l].lookup.bank);
                    if (control_bank[s] == b)
                        continue;
                    if (granted_lane[b] < 0 || head[l].capture < head[granted_lane[b]].capture)
                        granted_lane[b] = l;
                end

                // Granted heads pop, lane 0 inserted first
                for (int l = 0; l < 2; l++) begin
                    int b;

                    if (!has_head[l])
                        continue;
                    b = int'(head[l].lookup.bank);
                    if (granted_lane[b] != l)
                        continue;
                    insert(s, l, head[l]);
                    grants[s]++;
                    grant_slack[s][l] = int'(head[l].first_edge + LAST_GRANT - edge_count);
                    for (int i = 0; i + 1 < lane_count[s][l]; i++)
                        lane_queue[s][l][i] = lane_queue[s][l][i + 1];
                    lane_count[s][l]--;
                end

                // Captures of three edges ago enter their queues
                index = int'((edge_count - ENTRY_DELAY) % 4);
                for (int l = 0; l < 2; l++) begin
                    if (!pipe_valid[s][l][index])
                        continue;
                    pipe_valid[s][l][index] = 1'b0;
                    arriving = pipe[s][l][index];
                    if (lane_count[s][l] < QUEUE_DEPTH) begin
                        lane_queue[s][l][lane_count[s][l]] = arriving;
                        lane_count[s][l]++;
                    end else begin
                        crossings[arriving.serial % CROSSING_SLOTS].discarded++;
                        full_events[s][l] = 1'b1;
                        if (full_count[s][l] < 'hFFFF)
                            full_count[s][l]++;
                        discard_status[4 + s] = 1'b1;
                    end
                end

                // Link input
                for (int l = 0; l < 2; l++) begin
                    pipe_valid[s][l][slot] = 1'b0;
                    if (!cand_valid[2 * s + l] || bist_active)
                        continue;
                    pipe[s][l][slot].capture    = edge_count;
                    pipe[s][l][slot].first_edge = crossings[serial % CROSSING_SLOTS].first_edge;
                    pipe[s][l][slot].serial     = serial;
                    pipe[s][l][slot].lookup     = lookup_of(s, cand_data[2 * s + l]);
                    pipe_valid[s][l][slot]      = 1'b1;
                    crossings[serial % CROSSING_SLOTS].captured++;
                end
            end
        endfunction

        function void insert(int sector, int lane, entry_t entry);
            int          slot;
            logic [31:0] word;

            slot = entry.serial % CROSSING_SLOTS;
            word = result_word(table_mem[sector][entry.lookup.bank][entry.lookup.word],
                               entry.lookup, lane);
            if (sort_key(word) > sort_key(crossings[slot].best[sector][0])) begin
                crossings[slot].best[sector][1] = crossings[slot].best[sector][0];
                crossings[slot].best[sector][0] = word;
            end else if (sort_key(word) > sort_key(crossings[slot].best[sector][1])) begin
                crossings[slot].best[sector][1] = word;
            end
        endfunction

        // ====================================================================
        // Merge, trigger output and readout
        // ====================================================================

        function void emit(int slot);
            logic [31:0] words [8];
            bit          taken [8];
            int          best;

            for (int s = 0; s < 4; s++)
                for (int k = 0; k < 2; k++) begin
                    words[2 * s + k] = crossings[slot].best[s][k];
                    if (words[2 * s + k][31])
                        words[2 * s + k][30:29] = 2'(s);
                    taken[2 * s + k] = 1'b0;
                end

            // Stable selection of the best four
            for (int k = 0; k < 4; k++) begin
                best = -1;
                for (int i = 0; i < 8; i++)
                    if (!taken[i] && (best < 0 || sort_key(words[i]) > sort_key(words[best])))
                        best = i;
                taken[best]             = 1'b1;
                trig_data[32 * k +: 32] = words[best];
            end
            trig_valid = 1'b1;
            trig_bcid  = 12'(crossings[slot].bcid);
            emitted_captured     = crossings[slot].captured;
            emitted_discarded    = crossings[slot].discarded;
            crossings[slot].used = 1'b0;

            latest_bcid = crossings[slot].bcid;
            if (!bist_active) begin
                history_data[write_pointer] = trig_data;
                history_bcid[write_pointer] = crossings[slot].bcid;
                write_pointer = (write_pointer + 1) % READOUT_DEPTH;
                if (fill_count < READOUT_DEPTH)
                    fill_count++;
            end
        endfunction

        function void serve_read();
            int unsigned latency;
            int unsigned index;

            latency   = int'(accept_latency);
            index     = (write_pointer + READOUT_DEPTH - 1 - latency) % READOUT_DEPTH;
            read_data = (!bist_active && latency < fill_count) ? history_data[index] : '0;
            read_bcid = (latest_bcid + ORBIT_LENGTH - latency) % ORBIT_LENGTH;
            read_scheduled = 1'b1;
        endfunction

    endclass

endpackage
