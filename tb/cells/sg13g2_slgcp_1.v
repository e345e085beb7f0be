// ============================================================================
// sg13g2_slgcp_1.v   zero-delay clock gate model for RTL simulation
// ============================================================================

// Stands in for the kit's cell model, whose timing checks the simulators
// used here do not take. Sign-off supplies its own model of the cell.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
