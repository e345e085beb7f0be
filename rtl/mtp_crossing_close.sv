// ============================================================================
// mtp_crossing_close.sv   crossing close timing and tag
// ============================================================================

module mtp_crossing_close
    import mtp_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       crossing_start,
    output logic       close,
    output logic [1:0] close_tag
);

    // The start is registered at the phase-0 capture edge, so the close is
    // raised in the cycle that ends CLOSE_DELAY edges after that capture.
    localparam int STAGES = CLOSE_DELAY - 1;

    logic [STAGES-1:0] start_delay;

    // Crossings close in the order they start, so a count of closes since
    // reset follows the tag that the link input gave each crossing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_delay <= '0;
            close_tag   <= 2'd0;
        end else begin
            start_delay <= {start_delay[STAGES-2:0], crossing_start};
            if (close) begin
                close_tag <= close_tag + 2'd1;
            end
        end
    end

    assign close = start_delay[STAGES-1];

endmodule
