// ============================================================================
// mtp_arbiter.sv   bank arbiter and 2 x 4 address crossbar
// ============================================================================

module mtp_arbiter (
    input  logic            test_mode,

    input  logic [1:0]      head_valid,
    input  logic [1:0][1:0] head_bank,
    input  logic [1:0][8:0] head_word,
    input  logic [1:0][4:0] head_stamp,

    input  logic            table_valid,
    input  logic            table_write,
    input  logic [1:0]      table_bank,
    input  logic [8:0]      table_word,

    output logic [1:0]      grant,

    output logic [3:0]      bank_men,
    output logic [3:0]      bank_wen,
    output logic [3:0]      bank_ren,
    output logic [3:0][8:0] bank_addr
);

    logic       lane0_first;
    logic [3:0] table_hit;
    logic [3:0] want0;
    logic [3:0] want1;
    logic [3:0] pick0;
    logic [3:0] pick1;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Live heads are at most eleven edges apart, so the sign of the stamp
    // difference orders them. Lane 0 wins on equal stamps.
    assign lane0_first = 5'(head_stamp[1] - head_stamp[0]) < 5'd16;

    for (genvar b = 0; b < 4; b++) begin : g_request
        assign table_hit[b] = table_valid && table_bank == 2'(b);
        assign want0[b]     = head_valid[0] && head_bank[0] == 2'(b);
        assign want1[b]     = head_valid[1] && head_bank[1] == 2'(b);
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // The table access goes first, then the older head.
    assign pick0 = want0 & ~table_hit & (~want1 | {4{lane0_first}});
    assign pick1 = want1 & ~table_hit & (~want0 | {4{!lane0_first}});

    assign grant[0] = |pick0;
    assign grant[1] = |pick1;

    // ------------------------------------------------------------------------
    // Address crossbar
    // ------------------------------------------------------------------------

    // A bank that any head or the table names is enabled whoever wins it,
    // which keeps the age comparison off the enable pins.
    for (genvar b = 0; b < 4; b++) begin : g_bank
        assign bank_men[b] = (table_hit[b] || want0[b] || want1[b]) && !test_mode;
        assign bank_wen[b] = table_hit[b] && table_write;
        assign bank_ren[b] = !bank_wen[b];

        always_comb begin
            if (table_hit[b]) begin
                bank_addr[b] = table_word;
            end else if (pick0[b]) begin
                bank_addr[b] = head_word[0];
            end else begin
                bank_addr[b] = head_word[1];
            end
        end
    end

endmodule
