// ============================================================================
// mtp_crossing_counter.sv   crossing phase, number and close schedule
// ============================================================================

module mtp_crossing_counter
    import mtp_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ttc_bc0,
    output logic        bx_first,
    output logic        close_valid,
    output logic [11:0] close_crossing
);

    logic [1:0]             phase;
    logic [11:0]            crossing;
    logic                   orbit_start;
    logic                   bc0_taken;
    logic                   first_zero;
    logic [CLOSE_DELAY-1:0] start_line;
    logic [CLOSE_DELAY-1:0] zero_line;

    // Orbit start
    // A bc0 in crossings 0 to 2 is ignored, so at least three full crossings
    // lie between two shortened ones and the sorters' four sets suffice.
    assign bc0_taken   = ttc_bc0 && (crossing > 12'd2);
    assign orbit_start = bc0_taken || ((phase == 2'd2) && (crossing == 12'(ORBIT - 1)));

    // Phase and crossing number
    // The reset state is the last phase of the last crossing, so the first
    // cycle after reset is phase 0 of crossing 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase      <= 2'd2;
            crossing   <= 12'(ORBIT - 1);
            bx_first   <= 1'b0;
            first_zero <= 1'b0;
        end else if (orbit_start) begin
            phase      <= 2'd0;
            crossing   <= 12'd0;
            bx_first   <= 1'b1;
            first_zero <= 1'b1;
        end else if (phase == 2'd2) begin
            phase      <= 2'd0;
            crossing   <= crossing + 12'd1;
            bx_first   <= 1'b1;
            first_zero <= 1'b0;
        end else begin
            phase      <= phase + 2'd1;
            bx_first   <= 1'b0;
            first_zero <= 1'b0;
        end
    end

    // Close schedule
    // A crossing whose bx_first cycle ends at edge e0 closes in the sectors
    // at e0 + CLOSE_DELAY, so its start bit runs down an equal delay line.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_line <= '0;
        end else begin
            start_line <= {start_line[CLOSE_DELAY-2:0], bx_first};
        end
    end

    always_ff @(posedge clk) begin
        zero_line <= {zero_line[CLOSE_DELAY-2:0], first_zero};
    end

    // Closing crossing number
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_valid    <= 1'b0;
            close_crossing <= 12'd0;
        end else begin
            close_valid <= start_line[CLOSE_DELAY-1];
            if (start_line[CLOSE_DELAY-1]) begin
                close_crossing <= zero_line[CLOSE_DELAY-1] ? 12'd0 : close_crossing + 12'd1;
            end
        end
    end

    // Invariants
    a_crossing_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        crossing < 12'(ORBIT));
    a_close_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        close_crossing < 12'(ORBIT));

endmodule
