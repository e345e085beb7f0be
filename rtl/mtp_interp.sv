// ============================================================================
// mtp_interp.sv   bilinear interpolation, charge, saturation and rank
// ============================================================================

module mtp_interp #(
    parameter bit LINK = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [63:0] in_cell,
    input  logic [7:0]  in_fx,
    input  logic [7:0]  in_fy,
    input  logic        in_charge,
    input  logic [5:0]  in_qsum,
    input  logic [2:0]  in_tile,
    input  logic [1:0]  in_tag,
    output logic        out_valid,
    output logic [1:0]  out_tag,
    output logic [31:0] out_word
);

    // Cell coefficients
    logic signed [15:0] base;
    logic signed [15:0] c1;
    logic signed [15:0] c2;
    logic signed [15:0] c3;

    assign base = in_cell[15:0];
    assign c1   = in_cell[31:16];
    assign c2   = in_cell[47:32];
    assign c3   = in_cell[63:48];

    // ------------------------------------------------------------------------
    // Stage 1: coefficient products
    // ------------------------------------------------------------------------

    logic                stage1_valid;
    logic signed [23:0]  stage1_c1fx;
    logic signed [23:0]  stage1_c2fy;
    logic signed [23:0]  stage1_c3fx;
    logic signed [15:0]  stage1_base;
    logic [7:0]          stage1_fy;
    logic                stage1_charge;
    logic [3:0]          stage1_quality_class;
    logic [2:0]          stage1_tile;
    logic [1:0]          stage1_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_c1fx          <= 24'(c1 * $signed({1'b0, in_fx}));
        stage1_c2fy          <= 24'(c2 * $signed({1'b0, in_fy}));
        stage1_c3fx          <= 24'(c3 * $signed({1'b0, in_fx}));
        stage1_base          <= base;
        stage1_fy            <= in_fy;
        stage1_charge        <= in_charge;
        stage1_quality_class <= in_qsum[5:2];
        stage1_tile          <= in_tile;
        stage1_tag           <= in_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 2: linear terms and the cross term
    // ------------------------------------------------------------------------

    // A negative charge is applied here with every term inverted: adding
    // 514 to the inverted linear terms makes the final shift give exactly
    // -floor(A / 2^16), so stage 3 needs no negation after its sum.
    logic [15:0]        base_mask;
    logic [23:0]        product_mask;
    logic signed [25:0] linear_sum;
    logic signed [31:0] cross_term;

    assign base_mask    = {16{stage1_charge}};
    assign product_mask = {24{stage1_charge}};

    assign linear_sum = 26'($signed({stage1_base ^ base_mask, 8'd0}))
                      + 26'($signed(stage1_c1fx ^ product_mask))
                      + 26'($signed(stage1_c2fy ^ product_mask))
                      + (stage1_charge ? 26'sd514 : 26'sd0);
    assign cross_term = 32'(stage1_c3fx * $signed({1'b0, stage1_fy}));

    logic                stage2_valid;
    logic signed [25:0]  stage2_linear;
    logic signed [23:0]  stage2_cross;
    logic                stage2_charge;
    logic [3:0]          stage2_quality_class;
    logic [2:0]          stage2_tile;
    logic [1:0]          stage2_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage2_linear        <= linear_sum;
        stage2_cross         <= cross_term[31:8];
        stage2_charge        <= stage1_charge;
        stage2_quality_class <= stage1_quality_class;
        stage2_tile          <= stage1_tile;
        stage2_tag           <= stage1_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 3: sum, floor shift, clamp and rank
    // ------------------------------------------------------------------------

    // The linear term has eight zero bits below it, so the floor shift by
    // 16 is taken as 8 on the cross term at its register and 8 after the sum.
    logic signed [23:0] cross_high;
    logic signed [26:0] interpolated;
    logic signed [18:0] momentum;
    logic signed [15:0] saturated;

    assign cross_high   = stage2_cross ^ {24{stage2_charge}};
    assign interpolated = 27'(stage2_linear) + 27'(cross_high);
    assign momentum     = interpolated[26:8];

    always_comb begin
        if (momentum > 19'sd32767) begin
            saturated = 16'sd32767;
        end else if (momentum < -19'sd32767) begin
            saturated = -16'sd32767;
        end else begin
            saturated = momentum[15:0];
        end
    end

    // Pt class from the magnitude. For a negative value the inverted bits
    // are one less than the magnitude, which carries into bit 10 only when
    // the low ten bits are zero.
    logic [4:0] magnitude_class;
    logic [4:0] pt_class;

    assign magnitude_class = saturated[15] ? ~saturated[14:10] + 5'(saturated[9:0] == 10'd0)
                                           : saturated[14:10];
    assign pt_class        = 5'd31 - magnitude_class;

    // Result word
    logic [27:0] result_fields;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_tag <= stage2_tag;
        if (stage2_valid) begin
            result_fields <= {stage2_tile, pt_class, stage2_quality_class, saturated};
        end else begin
            result_fields <= '0;
        end
    end

    assign out_word = {out_valid, 2'b00, LINK & out_valid, result_fields};

endmodule
