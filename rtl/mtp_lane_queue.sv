// ============================================================================
// mtp_lane_queue.sv   lane queue with registered live head
// ============================================================================

module mtp_lane_queue #(
    parameter int DEPTH     = 8,
    parameter int PAYLOAD_W = 25
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [4:0]           stamp,

    input  logic                 in_valid,
    input  logic [1:0]           in_bank,
    input  logic [8:0]           in_word,
    input  logic [PAYLOAD_W-1:0] in_payload,
    input  logic [4:0]           in_last_grant,

    input  logic                 pop,

    output logic                 head_valid,
    output logic [1:0]           head_bank,
    output logic [8:0]           head_word,
    output logic [PAYLOAD_W-1:0] head_payload,
    output logic [4:0]           head_stamp,

    output logic [1:0]           stale_count,
    output logic                 full_event
);

    // ------------------------------------------------------------------------
    // Entry layout
    // ------------------------------------------------------------------------

    localparam int SLOTS       = DEPTH - 1;
    localparam int COUNT_W     = $clog2(SLOTS + 1);

    localparam int WORD_LSB    = 2;
    localparam int PAYLOAD_LSB = 11;
    localparam int STAMP_LSB   = PAYLOAD_LSB + PAYLOAD_W;
    localparam int GRANT_LSB   = STAMP_LSB + 5;
    localparam int ENTRY_W     = GRANT_LSB + 5;

    logic [ENTRY_W-1:0] arrival;
    logic [ENTRY_W-1:0] head;
    logic [4:0]         head_last_grant;
    logic [ENTRY_W-1:0] slot_entry [SLOTS];
    logic [ENTRY_W-1:0] refill_entry;
    logic [SLOTS-1:0]   slot_expiring;
    logic [SLOTS-1:0]   slot_expiring_next;

    logic [SLOTS-1:0]   read_select;
    logic [SLOTS-1:0]   write_select;
    logic [SLOTS-1:0]   refill_select;
    logic [COUNT_W-1:0] count;
    logic [4:0]         stamp_next;
    logic [4:0]         stamp_after;

    logic               head_past;
    logic               head_expiring;
    logic               first_expiring;
    logic               second_expiring;
    logic [1:0]         skip;
    logic [1:0]         removed;
    logic [1:0]         drained;
    logic               from_storage;
    logic [ENTRY_W-1:0] candidate;
    logic               head_load;
    logic               refill;
    logic               bypass;
    logic               full;
    logic               accept;
    logic               store;

    // The queue stamp of an entry is the edge at which it entered, which
    // orders the two lanes' heads by capture edge.
    assign arrival = {in_last_grant, stamp, in_payload, in_word, in_bank};

    assign head_bank       = head[1:0];
    assign head_word       = head[WORD_LSB +: 9];
    assign head_payload    = head[PAYLOAD_LSB +: PAYLOAD_W];
    assign head_stamp      = head[STAMP_LSB +: 5];
    assign head_last_grant = head[GRANT_LSB +: 5];

    // An entry is past its last grant when the stamp has reached it, so it
    // expires at the edge after this cycle's.
    function automatic logic past_last_grant(input logic [4:0] now,
                                             input logic [4:0] last_grant);
        return 5'(now - last_grant) < 5'd16;
    endfunction

    // Pointers are one-hot and advance towards higher slots.
    function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] select,
                                                input int               step);
        return (select << step) | (select >> (SLOTS - step));
    endfunction

    // ------------------------------------------------------------------------
    // Storage behind the head
    // ------------------------------------------------------------------------

    // Expiry flags are registered one and two cycles ahead, which keeps the
    // stamp comparisons off the refill path.
    assign stamp_next  = stamp + 5'd1;
    assign stamp_after = stamp + 5'd2;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic               slot_clk;
        logic               written;
        logic [ENTRY_W-1:0] entry;

        assign written = store && write_select[i];

        mtp_clock_gate u_gate (
            .clk         (clk),
            .enable      (written),
            .test_enable (scan_en),
            .gclk        (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry <= arrival;
        end

        always_ff @(posedge clk) begin
            if (written) begin
                slot_expiring[i]      <= past_last_grant(stamp_next, in_last_grant);
                slot_expiring_next[i] <= past_last_grant(stamp_after, in_last_grant);
            end else begin
                slot_expiring[i]      <= slot_expiring_next[i];
                slot_expiring_next[i] <= past_last_grant(stamp_after, entry[GRANT_LSB +: 5]);
            end
        end

        assign slot_entry[i] = entry;
    end

    // ------------------------------------------------------------------------
    // Expiry one edge ahead
    // ------------------------------------------------------------------------

    // Entries of one crossing expire together and lie at the front. A lane
    // takes at most three per crossing, so at most three leave at one edge.
    assign head_expiring   = head_valid && head_past;
    assign first_expiring  = count >= COUNT_W'(1) && |(read_select & slot_expiring);
    assign second_expiring = count >= COUNT_W'(2) && |(rotate(read_select, 1) & slot_expiring);

    always_comb begin
        if (!head_expiring) begin
            skip = 2'd0;
        end else if (!first_expiring) begin
            skip = 2'd1;
        end else if (!second_expiring) begin
            skip = 2'd2;
        end else begin
            skip = 2'd3;
        end
    end

    // The refill slot depends on the expiry alone; a pop only decides
    // whether a live head is replaced.
    always_comb begin
        case (skip)
            2'd2:    refill_select = rotate(read_select, 1);
            2'd3:    refill_select = rotate(read_select, 2);
            default: refill_select = read_select;
        endcase
    end

    always_comb begin
        refill_entry = '0;
        for (int i = 0; i < SLOTS; i++) begin
            refill_entry = refill_entry | ({ENTRY_W{refill_select[i]}} & slot_entry[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Pop, refill and arrival
    // ------------------------------------------------------------------------

    // The candidate for the head is chosen without the pop: the first live
    // entry behind the head, or the arrival when the storage holds none. The
    // late pop then only decides whether the head loads.
    assign from_storage = count >= COUNT_W'((skip > 2'd1) ? skip : 2'd1);
    assign candidate    = from_storage ? refill_entry : arrival;
    assign head_load    = !head_valid || skip != 2'd0 || pop;
    assign refill       = head_load && from_storage;
    assign bypass       = head_load && !from_storage;

    assign removed = (skip != 2'd0) ? skip : {1'b0, pop};
    assign drained = (COUNT_W'(removed) < count) ? removed : 2'(count);

    // Entries that expire at the next edge still count here, since they
    // leave the queue only at that edge.
    assign full       = head_valid && count == COUNT_W'(SLOTS) && !pop;
    assign accept     = in_valid && !full;
    assign store      = accept && !bypass;
    assign full_event = in_valid && full;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            read_select  <= SLOTS'(1);
            write_select <= SLOTS'(1);
            count        <= '0;
            stale_count  <= 2'd0;
        end else begin
            if (bypass) begin
                head_valid <= accept;
            end
            case (drained)
                2'd1:    read_select <= rotate(read_select, 1);
                2'd2:    read_select <= rotate(read_select, 2);
                2'd3:    read_select <= rotate(read_select, 3);
                default: read_select <= read_select;
            endcase
            if (store) begin
                write_select <= rotate(write_select, 1);
            end
            count       <= count - COUNT_W'(drained) + COUNT_W'(store);
            stale_count <= (skip != 2'd0) ? skip - {1'b0, pop} : 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head <= candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load && from_storage) begin
            head_past <= |(refill_select & slot_expiring_next);
        end else if (head_load) begin
            head_past <= past_last_grant(stamp_next, in_last_grant);
        end else begin
            head_past <= past_last_grant(stamp_next, head_last_grant);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A granted head is at or before its last grant edge. The stamp of the
    // cycle that ends at the grant edge is one past the last grant stamp
    // when the entry has expired.
    granted_entry_live : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        pop |-> head_valid && !past_last_grant(stamp - 5'd1, head_last_grant));

    // The registered expiry of the head must match its stamps.
    head_past_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        head_valid |-> head_past == past_last_grant(stamp, head_last_grant));

    // A refilled head must itself be live at the next edge.
    refill_live : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        refill |-> !past_last_grant(stamp, refill_entry[GRANT_LSB +: 5]));

endmodule
