// ============================================================================
// mtp_merge.sv   best four of the eight sector results
// ============================================================================

module mtp_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [255:0] in_words,
    input  logic [11:0]  in_bcid,
    output logic         out_valid,
    output logic [127:0] out_words,
    output logic [11:0]  out_bcid
);

    // Sort key, an empty slot below every result
    function automatic logic [9:0] sort_key(input logic [31:0] word);
        return {word[31], word[24:16]};
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: sectors 0 and 1, sectors 2 and 3
    // ------------------------------------------------------------------------

    // Low bit of the sector number into each result. The high bit is
    // known from the list that a word is in and is filled in at stage 2.
    logic [7:0][31:0] sector_words;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            sector_words[index]     = in_words[32*index +: 32];
            sector_words[index][30] = 1'b0;
            sector_words[index][29] = in_words[32*index + 31] && index % 4 >= 2;
        end
    end

    // Each pair of sectors is a stable merge of two sorted lists of two.
    // A word's place is its own index plus the words of the other list
    // ahead of it, where the first list wins a tie.
    logic [1:0][3:0][31:0] pair_lists;

    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            logic [1:0][31:0] first;
            logic [1:0][31:0] second;
            logic [1:0][1:0]  first_place;
            logic [1:0][1:0]  second_place;

            first  = sector_words[4*pair +: 2];
            second = sector_words[4*pair + 2 +: 2];

            for (int i = 0; i < 2; i++) begin
                first_place[i]  = 2'(i);
                second_place[i] = 2'(i);
            end

            for (int i = 0; i < 2; i++) begin
                for (int j = 0; j < 2; j++) begin
                    if (sort_key(second[j]) > sort_key(first[i])) begin
                        first_place[i] = first_place[i] + 2'd1;
                    end else begin
                        second_place[j] = second_place[j] + 2'd1;
                    end
                end
            end

            for (int slot = 0; slot < 4; slot++) begin
                pair_lists[pair][slot] = '0;
                for (int i = 0; i < 2; i++) begin
                    if (first_place[i] == 2'(slot)) begin
                        pair_lists[pair][slot] = pair_lists[pair][slot] | first[i];
                    end
                    if (second_place[i] == 2'(slot)) begin
                        pair_lists[pair][slot] = pair_lists[pair][slot] | second[i];
                    end
                end
            end
        end
    end

    logic                  stage1_valid;
    logic [1:0][3:0][30:0] stage1_lists;
    logic [11:0]           stage1_bcid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 2; pair++) begin
            for (int slot = 0; slot < 4; slot++) begin
                stage1_lists[pair][slot] <= {pair_lists[pair][slot][31], pair_lists[pair][slot][29:0]};
            end
        end
        stage1_bcid <= in_bcid;
    end

    // ------------------------------------------------------------------------
    // Stage 2: best four of the two lists
    // ------------------------------------------------------------------------

    // Only places 0 to 3 are kept. Word i of one list and word j of the
    // other are compared only where i + j <= 3, and a count that would pass
    // place 3 stops at 4, which is dropped.
    logic [3:0][31:0] best_four;

    always_comb begin
        logic [3:0][31:0] first;
        logic [3:0][31:0] second;
        logic [3:0][2:0]  first_place;
        logic [3:0][2:0]  second_place;

        for (int slot = 0; slot < 4; slot++) begin
            first[slot]  = {stage1_lists[0][slot][30], 1'b0, stage1_lists[0][slot][29:0]};
            second[slot] = {stage1_lists[1][slot][30], stage1_lists[1][slot][30], stage1_lists[1][slot][29:0]};
        end

        for (int i = 0; i < 4; i++) begin
            first_place[i]  = 3'(i);
            second_place[i] = 3'(i);
        end

        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i + j <= 3) begin
                    if (sort_key(second[j]) > sort_key(first[i])) begin
                        first_place[i] = first_place[i] + 3'd1;
                    end else begin
                        second_place[j] = second_place[j] + 3'd1;
                    end
                end
            end
        end

        for (int slot = 0; slot < 4; slot++) begin
            best_four[slot] = '0;
            for (int i = 0; i <= slot; i++) begin
                if (first_place[i] == 3'(slot)) begin
                    best_four[slot] = best_four[slot] | first[i];
                end
                if (second_place[i] == 3'(slot)) begin
                    best_four[slot] = best_four[slot] | second[i];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_words <= best_four;
        out_bcid  <= stage1_bcid;
    end

    // Each sector presents its better result in slot 0, sector field zero.
    for (genvar sector = 0; sector < 4; sector++) begin : g_order
        sector_pair_sorted : assert property (
            @(posedge clk) disable iff (!rst_n)
            in_valid |-> sort_key(in_words[64*sector +: 32]) >= sort_key(in_words[64*sector + 32 +: 32])
        );

        sector_field_clear : assert property (
            @(posedge clk) disable iff (!rst_n)
            in_valid |-> in_words[64*sector + 29 +: 2] == 2'b00 && in_words[64*sector + 61 +: 2] == 2'b00
        );
    end

endmodule
