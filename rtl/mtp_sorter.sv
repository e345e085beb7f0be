// ============================================================================
// mtp_sorter.sv   best two results of each open crossing
// ============================================================================

module mtp_sorter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ins0_valid,
    input  logic [1:0]  ins0_tag,
    input  logic [31:0] ins0_word,
    input  logic        ins1_valid,
    input  logic [1:0]  ins1_tag,
    input  logic [31:0] ins1_word,
    input  logic        close,
    input  logic [1:0]  close_tag,
    output logic        res_valid,
    output logic [31:0] res_word0,
    output logic [31:0] res_word1
);

    // Slot storage, valid bit apart from the data. The sector field is zero
    // in every word that reaches the sorter, so it is not stored.
    logic [3:0]       best_valid;
    logic [3:0]       second_valid;
    logic [3:0][28:0] best_data;
    logic [3:0][28:0] second_data;

    // ------------------------------------------------------------------------
    // Insertion
    // ------------------------------------------------------------------------

    for (genvar set = 0; set < 4; set++) begin : g_set

        // Sort keys, an empty slot below every result
        logic       insert0;
        logic       insert1;
        logic [9:0] best_key;
        logic [9:0] second_key;
        logic [9:0] new0_key;
        logic [9:0] new1_key;

        assign insert0    = ins0_valid && ins0_tag == 2'(set);
        assign insert1    = ins1_valid && ins1_tag == 2'(set);
        assign best_key   = {best_valid[set], best_data[set][24:16]};
        assign second_key = {second_valid[set], second_data[set][24:16]};
        assign new0_key   = {insert0, ins0_word[24:16]};
        assign new1_key   = {insert1, ins1_word[24:16]};

        // The order of age is best, second, lane 0, lane 1, and a later
        // entry passes an earlier one only on a strictly larger key.
        logic best_over_new0;
        logic best_over_new1;
        logic second_over_new0;
        logic second_over_new1;
        logic new0_over_new1;

        assign best_over_new0   = best_key >= new0_key;
        assign best_over_new1   = best_key >= new1_key;
        assign second_over_new0 = second_key >= new0_key;
        assign second_over_new1 = second_key >= new1_key;
        assign new0_over_new1   = new0_key >= new1_key;

        // Winner of slot 0
        logic keep_best;
        logic take_new0;

        assign keep_best = best_over_new0 && best_over_new1;
        assign take_new0 = !best_over_new0 && new0_over_new1;

        // Runner-up
        logic        next_best_valid;
        logic        next_second_valid;
        logic [28:0] next_best_data;
        logic [28:0] next_second_data;

        always_comb begin
            if (keep_best) begin
                next_best_valid = best_valid[set];
                next_best_data  = best_data[set];
                if (second_over_new0 && second_over_new1) begin
                    next_second_valid = second_valid[set];
                    next_second_data  = second_data[set];
                end else if (new0_over_new1) begin
                    next_second_valid = insert0;
                    next_second_data  = ins0_word[28:0];
                end else begin
                    next_second_valid = insert1;
                    next_second_data  = ins1_word[28:0];
                end
            end else if (take_new0) begin
                next_best_valid = insert0;
                next_best_data  = ins0_word[28:0];
                if (best_over_new1) begin
                    next_second_valid = best_valid[set];
                    next_second_data  = best_data[set];
                end else begin
                    next_second_valid = insert1;
                    next_second_data  = ins1_word[28:0];
                end
            end else begin
                next_best_valid = insert1;
                next_best_data  = ins1_word[28:0];
                if (best_over_new0) begin
                    next_second_valid = best_valid[set];
                    next_second_data  = best_data[set];
                end else begin
                    next_second_valid = insert0;
                    next_second_data  = ins0_word[28:0];
                end
            end
        end

        // Close empties the set
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                best_valid[set]   <= 1'b0;
                second_valid[set] <= 1'b0;
            end else if (close && close_tag == 2'(set)) begin
                best_valid[set]   <= 1'b0;
                second_valid[set] <= 1'b0;
            end else begin
                best_valid[set]   <= next_best_valid;
                second_valid[set] <= next_second_valid;
            end
        end

        always_ff @(posedge clk) begin
            best_data[set]   <= next_best_data;
            second_data[set] <= next_second_data;
        end

    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    logic closing_best_valid;
    logic closing_second_valid;

    assign closing_best_valid   = best_valid[close_tag];
    assign closing_second_valid = second_valid[close_tag];

    logic [28:0] closing_best;
    logic [28:0] closing_second;

    assign closing_best   = best_data[close_tag] & {29{closing_best_valid}};
    assign closing_second = second_data[close_tag] & {29{closing_second_valid}};

    logic        result0_valid;
    logic        result1_valid;
    logic [28:0] result0_fields;
    logic [28:0] result1_fields;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid      <= 1'b0;
            result0_valid  <= 1'b0;
            result1_valid  <= 1'b0;
            result0_fields <= '0;
            result1_fields <= '0;
        end else begin
            res_valid <= close;
            if (close) begin
                result0_valid  <= closing_best_valid;
                result1_valid  <= closing_second_valid;
                result0_fields <= closing_best;
                result1_fields <= closing_second;
            end
        end
    end

    assign res_word0 = {result0_valid, 2'b00, result0_fields};
    assign res_word1 = {result1_valid, 2'b00, result1_fields};

    // The closing set takes no insertion at its close edge.
    closing_set_untouched : assert property (
        @(posedge clk) disable iff (!rst_n)
        close |-> !(ins0_valid && ins0_tag == close_tag) && !(ins1_valid && ins1_tag == close_tag)
    );

    // Inserted words are valid, with the sector field still zero.
    lane0_word_form : assert property (
        @(posedge clk) disable iff (!rst_n)
        ins0_valid |-> ins0_word[31:29] == 3'b100
    );

    lane1_word_form : assert property (
        @(posedge clk) disable iff (!rst_n)
        ins1_valid |-> ins1_word[31:29] == 3'b100
    );

endmodule
