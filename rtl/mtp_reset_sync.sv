// ============================================================================
// mtp_reset_sync.sv   two-stage reset synchronizer with scan bypass
// ============================================================================

module mtp_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    generate
        if (ASYNC_ASSERT) begin : g_async
            always_ff @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end
        end else begin : g_sync
            // Assertion also waits for the clock, so that every register
            // of the domain leaves its state at one edge.
            always_ff @(posedge clk) begin
                stage1 <= rst_in_n;
                stage2 <= stage1;
            end
        end
    endgenerate

    // Scan test drives the reset straight from its port. The select is a
    // kit multiplexer, because synthesis built it of gates with a
    // redundant term that left the raw reset on the functional path.
    sg13g2_mux2_1 u_test_select (
        .A0 (stage2),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
