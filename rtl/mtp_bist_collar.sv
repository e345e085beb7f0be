// ============================================================================
// mtp_bist_collar.sv   memory BIST drive and compare for four banks
// ============================================================================

module mtp_bist_collar
    import mtp_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             bist_en,
    input  logic [1:0]       bist_op,
    input  logic [8:0]       bist_addr,
    input  logic [1:0]       bist_bg,
    output logic [3:0]       bist_fail,

    input  logic [3:0][63:0] bank_data,

    output logic             memory_bist_en,
    output logic             memory_men,
    output logic             memory_wen,
    output logic             memory_ren,
    output logic [8:0]       memory_addr,
    output logic [63:0]      memory_din
);

    logic       enable_q;
    logic       write_q;
    logic       read_q;
    logic       clear_q;
    logic [1:0] background_q;
    logic [1:0] read_stage;
    logic [1:0] clear_stage;
    logic [1:0] background_stage [2];

    // ------------------------------------------------------------------------
    // Operation register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
            read_q   <= 1'b0;
            clear_q  <= 1'b0;
        end else begin
            enable_q <= bist_en;
            write_q  <= bist_en && bist_op == BIST_WRITE;
            read_q   <= bist_en && bist_op == BIST_READ;
            clear_q  <= bist_op == BIST_CLEAR;
        end
    end

    always_ff @(posedge clk) begin
        memory_addr  <= bist_addr;
        background_q <= bist_bg;
    end

    assign memory_bist_en = enable_q;
    assign memory_men     = (write_q || read_q) && !test_mode;
    assign memory_wen     = write_q;
    assign memory_ren     = read_q;
    assign memory_din     = {32{background_q}};

    // ------------------------------------------------------------------------
    // Compare pipeline
    // ------------------------------------------------------------------------

    // A read reaches the memory one edge after its operation register and
    // the bank's read register one edge later. A clear travels with the
    // reads, so that the flags follow the order of the operations.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_stage  <= 2'b00;
            clear_stage <= 2'b00;
        end else begin
            read_stage  <= {read_stage[0], read_q};
            clear_stage <= {clear_stage[0], clear_q};
        end
    end

    always_ff @(posedge clk) begin
        background_stage[0] <= background_q;
        background_stage[1] <= background_stage[0];
    end

    for (genvar b = 0; b < 4; b++) begin : g_compare
        logic mismatch;

        assign mismatch = bank_data[b] != {32{background_stage[1]}};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bist_fail[b] <= 1'b0;
            end else if (clear_stage[1]) begin
                bist_fail[b] <= 1'b0;
            end else if (read_stage[1] && mismatch) begin
                bist_fail[b] <= 1'b1;
            end
        end
    end

endmodule
