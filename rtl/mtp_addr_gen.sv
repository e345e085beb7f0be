// ============================================================================
// mtp_addr_gen.sv   table address and fractions from segments
// ============================================================================

module mtp_addr_gen (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [71:0]  in_data,
    input  logic [83:0]  eta_thr,
    input  logic [127:0] tile_scale,
    output logic         out_valid,
    output logic [1:0]   out_bank,
    output logic [8:0]   out_word,
    output logic [7:0]   out_fx,
    output logic [7:0]   out_fy,
    output logic         out_charge,
    output logic [5:0]   out_qsum,
    output logic [2:0]   out_tile
);

    // Segment fields
    logic [11:0] inner_x;
    logic [11:0] middle_x;
    logic [11:0] outer_x;
    logic [7:0]  inner_angle;
    logic [7:0]  outer_angle;
    logic [3:0]  inner_quality;
    logic [3:0]  middle_quality;
    logic [3:0]  outer_quality;

    assign inner_x        = in_data[11:0];
    assign inner_angle    = in_data[19:12];
    assign inner_quality  = in_data[23:20];
    assign middle_x       = in_data[35:24];
    assign middle_quality = in_data[47:44];
    assign outer_x        = in_data[59:48];
    assign outer_angle    = in_data[67:60];
    assign outer_quality  = in_data[71:68];

    // ------------------------------------------------------------------------
    // Stage A: sagitta, angle difference, tile, quality sum
    // ------------------------------------------------------------------------

    // Both differences are formed side by side and the comparison picks one,
    // so no negation follows the subtraction.
    logic [12:0] end_sum;
    logic [12:0] middle_twice;
    logic        sagitta_negative;
    logic [12:0] sagitta_magnitude;

    assign end_sum           = {1'b0, inner_x} + {1'b0, outer_x};
    assign middle_twice      = {middle_x, 1'b0};
    assign sagitta_negative  = end_sum > middle_twice;
    assign sagitta_magnitude = sagitta_negative ? end_sum - middle_twice
                                                : middle_twice - end_sum;

    // Angle difference magnitude
    logic       angle_negative;
    logic [7:0] angle_magnitude;

    assign angle_negative  = $signed(outer_angle) < $signed(inner_angle);
    assign angle_magnitude = angle_negative ? inner_angle - outer_angle
                                            : outer_angle - inner_angle;

    // Tile from the thresholds
    logic [2:0] tile;

    always_comb begin
        tile = 3'd0;
        for (int k = 0; k < 7; k++) begin
            tile = tile + 3'(inner_x >= eta_thr[12*k +: 12]);
        end
    end

    // Quality sum
    logic [5:0] quality_sum;

    assign quality_sum = 6'(inner_quality) + 6'(middle_quality) + 6'(outer_quality);

    // Stage A registers
    logic        stage_a_valid;
    logic        stage_a_charge;
    logic [12:0] stage_a_sagitta;
    logic [7:0]  stage_a_angle;
    logic [2:0]  stage_a_tile;
    logic [5:0]  stage_a_qsum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
        end else begin
            stage_a_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_a_charge  <= sagitta_negative;
        stage_a_sagitta <= sagitta_magnitude;
        stage_a_angle   <= angle_magnitude;
        stage_a_tile    <= tile;
        stage_a_qsum    <= quality_sum;
    end

    // ------------------------------------------------------------------------
    // Stage B: tile scale, clamp, bank and word
    // ------------------------------------------------------------------------

    // Tile scales
    logic [7:0] sagitta_scale;
    logic [7:0] angle_scale;

    assign sagitta_scale = tile_scale[16*stage_a_tile +: 8];
    assign angle_scale   = tile_scale[16*stage_a_tile + 8 +: 8];

    // Scaled row and column coordinates
    logic [20:0] sagitta_product;
    logic [15:0] angle_product;
    logic [11:0] row_position;
    logic [11:0] column_position;

    assign sagitta_product = stage_a_sagitta * sagitta_scale;
    assign angle_product   = stage_a_angle * angle_scale;

    assign row_position    = (|sagitta_product[20:18]) ? 12'hfff : sagitta_product[17:6];
    assign column_position = (|angle_product[15:14])   ? 12'hfff : angle_product[13:2];

    // Stage B registers
    logic [7:0] cell_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_a_valid;
        end
    end

    always_ff @(posedge clk) begin
        cell_index <= {row_position[11:8], column_position[11:8]};
        out_fx     <= column_position[7:0];
        out_fy     <= row_position[7:0];
        out_charge <= stage_a_charge;
        out_qsum   <= stage_a_qsum;
        out_tile   <= stage_a_tile;
    end

    // Bank and word
    assign out_bank = out_tile[2:1];
    assign out_word = {out_tile[0], cell_index};

endmodule
