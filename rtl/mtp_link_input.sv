// ============================================================================
// mtp_link_input.sv   candidate link registers and crossing stamps
// ============================================================================

module mtp_link_input
    import mtp_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_en,
    input  logic        bx_first,

    input  logic [71:0] cand0_data,
    input  logic        cand0_valid,
    input  logic [71:0] cand1_data,
    input  logic        cand1_valid,

    output logic [71:0] lane0_data,
    output logic        lane0_valid,
    output logic [71:0] lane1_data,
    output logic        lane1_valid,

    output logic        crossing_start,
    output logic [4:0]  stamp,
    output logic [1:0]  entry_tag,
    output logic [4:0]  entry_last_grant
);

    logic       started;
    logic       accept;
    logic [1:0] crossing_tag;
    logic [4:0] crossing_last_grant;
    logic [1:0] tag_delay;
    logic [4:0] last_grant_delay;

    // ------------------------------------------------------------------------
    // Link registers
    // ------------------------------------------------------------------------

    // Words before the first crossing start after reset belong to no
    // crossing and are dropped, as are all words during a BIST run.
    assign accept = (started || bx_first) && !bist_en;

    always_ff @(posedge clk) begin
        lane0_data <= cand0_data;
        lane1_data <= cand1_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane0_valid <= 1'b0;
            lane1_valid <= 1'b0;
        end else begin
            lane0_valid <= cand0_valid && accept;
            lane1_valid <= cand1_valid && accept;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing start, tag and stamp
    // ------------------------------------------------------------------------

    // The stamp counts edges. A crossing's last grant is stored as the stamp
    // of the cycle that ends at its last grant edge, eleven after its start.
    // The first crossing after reset takes tag 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started        <= 1'b0;
            crossing_start <= 1'b0;
            crossing_tag   <= 2'd3;
            stamp          <= 5'd0;
        end else begin
            started        <= started || bx_first;
            crossing_start <= bx_first;
            stamp          <= stamp + 5'd1;
            if (bx_first) begin
                crossing_tag <= crossing_tag + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bx_first) begin
            crossing_last_grant <= stamp + 5'(LAST_GRANT);
        end
    end

    // ------------------------------------------------------------------------
    // Alignment with address generation
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        tag_delay        <= crossing_tag;
        last_grant_delay <= crossing_last_grant;
        entry_tag        <= tag_delay;
        entry_last_grant <= last_grant_delay;
    end

endmodule
