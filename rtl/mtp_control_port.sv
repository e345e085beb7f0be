// ============================================================================
// mtp_control_port.sv   sector control port, registers and discard counters
// ============================================================================

module mtp_control_port
    import mtp_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             bist_en,

    input  logic             ctl_req,
    input  logic             ctl_we,
    input  logic [12:0]      ctl_addr,
    input  logic [31:0]      ctl_wdata,
    output logic             ctl_ack,
    output logic [31:0]      ctl_rdata,

    output logic             table_valid,
    output logic             table_write,
    output logic [1:0]       table_bank,
    output logic [8:0]       table_word,
    output logic             table_half,
    output logic [31:0]      table_data,
    input  logic [3:0][63:0] bank_data,

    output logic [83:0]      eta_thr,
    output logic [127:0]     tile_scale,

    input  logic [1:0][1:0]  stale_count,
    input  logic [1:0]       full_event,
    output logic [1:0]       stat_stale,
    output logic [1:0]       stat_full
);

    logic        idle;
    logic        take;
    logic        request_clk;
    logic        pending;
    logic        read_issued;
    logic        read_returned;
    logic        ack_last;

    logic        request_write;
    logic        request_table;
    logic [12:0] request_addr;
    logic [31:0] request_data;

    logic        register_hit;
    logic [4:0]  register_index;
    logic        register_write;
    logic [31:0] register_value;
    logic [31:0] table_value;

    logic        ack_next;
    logic        rdata_clk;

    logic [11:0] threshold [ETA_THRESHOLDS];
    logic [15:0] scale [TILES];
    logic [15:0] stale_counter [2];
    logic [15:0] full_counter [2];

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    // After an acknowledge the requester still holds its request for one
    // cycle, and lowers it in the next, so neither cycle takes a request.
    assign idle = !pending && !read_issued && !read_returned && !ctl_ack && !ack_last;
    assign take = ctl_req && idle;

    mtp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    // A table access taken while BIST runs never reaches a bank.
    always_ff @(posedge request_clk) begin
        request_write <= ctl_we;
        request_table <= !ctl_addr[12] && !bist_en;
        request_addr  <= ctl_addr;
        request_data  <= ctl_wdata;
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    assign table_valid = pending && request_table;
    assign table_write = request_write;
    assign table_bank  = request_addr[11:10];
    assign table_word  = request_addr[9:1];
    assign table_half  = request_addr[0];
    assign table_data  = request_data;

    always_comb begin
        if (request_addr[0]) begin
            table_value = bank_data[request_addr[11:10]][63:32];
        end else begin
            table_value = bank_data[request_addr[11:10]][31:0];
        end
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // A table read is granted at the edge after the take, read into the
    // bank's read register one edge later and acknowledged at the next.
    // Every other access is acknowledged at the edge after the take.
    assign ack_next = (pending && !(request_table && !request_write)) || read_returned;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending       <= 1'b0;
            read_issued   <= 1'b0;
            read_returned <= 1'b0;
            ctl_ack       <= 1'b0;
            ack_last      <= 1'b0;
        end else begin
            pending       <= take;
            read_issued   <= pending && request_table && !request_write;
            read_returned <= read_issued;
            ctl_ack       <= ack_next;
            ack_last      <= ctl_ack;
        end
    end

    mtp_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (ack_next),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (read_returned) begin
            ctl_rdata <= table_value;
        end else begin
            ctl_rdata <= register_value;
        end
    end

    // ------------------------------------------------------------------------
    // Register decode and read
    // ------------------------------------------------------------------------

    assign register_hit   = request_addr[12] && request_addr[11:5] == 7'd0;
    assign register_index = request_addr[4:0];
    assign register_write = pending && request_write && register_hit;

    always_comb begin
        register_value = 32'd0;
        if (register_hit) begin
            if (register_index < 5'(ETA_THRESHOLDS)) begin
                register_value = {20'd0, threshold[register_index[2:0]]};
            end else if (register_index[4:3] == 2'b01) begin
                register_value = {16'd0, scale[register_index[2:0]]};
            end else if (register_index == 5'(CTL_STALE0)) begin
                register_value = {16'd0, stale_counter[0]};
            end else if (register_index == 5'(CTL_STALE1)) begin
                register_value = {16'd0, stale_counter[1]};
            end else if (register_index == 5'(CTL_FULL0)) begin
                register_value = {16'd0, full_counter[0]};
            end else if (register_index == 5'(CTL_FULL1)) begin
                register_value = {16'd0, full_counter[1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Threshold and scale registers
    // ------------------------------------------------------------------------

    // Each gate also opens in reset, so that the registers take their
    // reset values.
    for (genvar k = 0; k < ETA_THRESHOLDS; k++) begin : g_threshold
        logic        threshold_clk;
        logic [11:0] value;

        mtp_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (register_write && register_index == 5'(k))),
            .test_enable (scan_en),
            .gclk        (threshold_clk)
        );

        always_ff @(posedge threshold_clk) begin
            if (!rst_n) begin
                value <= 12'(512 * (k + 1));
            end else begin
                value <= request_data[11:0];
            end
        end

        assign threshold[k]        = value;
        assign eta_thr[12*k +: 12] = value;
    end

    for (genvar t = 0; t < TILES; t++) begin : g_scale
        logic        scale_clk;
        logic [15:0] value;

        mtp_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (register_write && register_index == 5'(CTL_TILE_SCALE0) + 5'(t))),
            .test_enable (scan_en),
            .gclk        (scale_clk)
        );

        always_ff @(posedge scale_clk) begin
            if (!rst_n) begin
                value <= 16'h4040;
            end else begin
                value <= request_data[15:0];
            end
        end

        assign scale[t]               = value;
        assign tile_scale[16*t +: 16] = value;
    end

    // ------------------------------------------------------------------------
    // Discard counters and events
    // ------------------------------------------------------------------------

    function automatic logic [15:0] saturate(input logic [15:0] counter,
                                             input logic [1:0]  events);
        logic [16:0] sum;
        sum = {1'b0, counter} + 17'(events);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // A write clears the counter, but the events of the same cycle count.
    // The full event comes late from the grant, so it only selects a
    // count that is already incremented.
    for (genvar l = 0; l < 2; l++) begin : g_counter
        logic        stale_clear;
        logic        full_clear;
        logic [15:0] full_increment;

        assign stale_clear    = register_write && register_index == 5'(CTL_STALE0) + 5'(l);
        assign full_clear     = register_write && register_index == 5'(CTL_FULL0) + 5'(l);
        assign full_increment = saturate(full_counter[l], 2'd1);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stale_counter[l] <= 16'd0;
                full_counter[l]  <= 16'd0;
                stat_stale[l]    <= 1'b0;
                stat_full[l]     <= 1'b0;
            end else begin
                if (stale_clear) begin
                    stale_counter[l] <= 16'(stale_count[l]);
                end else begin
                    stale_counter[l] <= saturate(stale_counter[l], stale_count[l]);
                end
                if (full_clear) begin
                    full_counter[l] <= 16'(full_event[l]);
                end else if (full_event[l]) begin
                    full_counter[l] <= full_increment;
                end
                stat_stale[l] <= stale_count[l] != 2'd0;
                stat_full[l]  <= full_event[l];
            end
        end
    end

endmodule
