// ============================================================================
// mtp_read_crossbar.sv   lookup pipeline and bank-to-lane read selection
// ============================================================================

module mtp_read_crossbar #(
    parameter int PAYLOAD_W = 25
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic [1:0]                grant,
    input  logic [1:0][2:0]           grant_tile,
    input  logic [1:0][PAYLOAD_W-1:0] grant_payload,

    input  logic [3:0][63:0]          bank_data,

    output logic [1:0]                lane_valid,
    output logic [1:0][63:0]          lane_cell,
    output logic [1:0][2:0]           lane_tile,
    output logic [1:0][PAYLOAD_W-1:0] lane_payload
);

    logic [1:0]                read_valid;
    logic [1:0][2:0]           read_tile;
    logic [1:0][PAYLOAD_W-1:0] read_payload;
    logic [1:0]                data_valid;
    logic [1:0][2:0]           data_tile;
    logic [1:0][PAYLOAD_W-1:0] data_payload;

    // ------------------------------------------------------------------------
    // Memory access and read register cycles
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 2'b00;
            data_valid <= 2'b00;
            lane_valid <= 2'b00;
        end else begin
            read_valid <= grant;
            data_valid <= read_valid;
            lane_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_tile    <= grant_tile;
        read_payload <= grant_payload;
        data_tile    <= read_tile;
        data_payload <= read_payload;
        lane_tile    <= data_tile;
        lane_payload <= data_payload;
    end

    // ------------------------------------------------------------------------
    // Bank selection
    // ------------------------------------------------------------------------

    // The bank is the upper two bits of the tile.
    for (genvar l = 0; l < 2; l++) begin : g_lane
        always_ff @(posedge clk) begin
            lane_cell[l] <= bank_data[data_tile[l][2:1]];
        end
    end

endmodule
