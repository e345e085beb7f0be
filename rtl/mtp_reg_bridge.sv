// ============================================================================
// mtp_reg_bridge.sv   four-phase register bridge, reg_clk to core_clk
// ============================================================================

module mtp_reg_bridge (
    input  logic        scan_en,

    // Register side
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_reset_pin_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core side
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        reg_reset_pin_n,
    output logic        access_start,
    output logic        access_we,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_busy,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic reg_core_ready;
    logic reg_request;
    logic reg_ack_seen;
    logic reg_hold_load;
    logic reg_hold_clk;
    logic reg_rdata_load;
    logic reg_rdata_clk;
    logic core_reg_ready;
    logic core_request_seen;
    logic core_low_seen;
    logic core_busy;
    logic core_ack;

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    // Core reset seen from reg_clk
    // The core pin is taken here rather than the core's own synchronizer,
    // so that reg_ack falls within three reg_clk edges of the core reset.
    mtp_sync u_core_reset_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_reset_pin_n),
        .q     (reg_core_ready)
    );

    mtp_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_ack),
        .q     (reg_ack_seen)
    );

    // Handshake
    //   request ack
    //     0      0   idle, waits for the core's acknowledge to fall
    //     1      0   request sent
    //     1      1   acknowledged, waits for reg_req to fall
    //     0      1   released, waits for the core's acknowledge to fall
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_request <= 1'b0;
            reg_ack     <= 1'b0;
        end else if (!reg_core_ready) begin
            reg_request <= 1'b0;
            reg_ack     <= 1'b0;
        end else begin
            case ({reg_request, reg_ack})
                2'b00: reg_request <= reg_req && !reg_ack_seen;
                2'b10: reg_ack     <= reg_ack_seen;
                2'b11: reg_request <= reg_req;
                2'b01: reg_ack     <= reg_ack_seen;
                default: ;
            endcase
        end
    end

    // Held request fields
    assign reg_hold_load = reg_core_ready && !reg_request && !reg_ack && reg_req && !reg_ack_seen;

    mtp_clock_gate u_hold_gate (
        .clk         (reg_clk),
        .enable      (reg_hold_load),
        .test_enable (scan_en),
        .gclk        (reg_hold_clk)
    );

    always_ff @(posedge reg_hold_clk) begin
        access_we    <= reg_we;
        access_addr  <= reg_addr;
        access_wdata <= reg_wdata;
    end

    // Read data
    // The core holds its read data while its acknowledge is high, so it is
    // taken as the acknowledge is first seen.
    assign reg_rdata_load = reg_core_ready && reg_request && !reg_ack && reg_ack_seen;

    mtp_clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (reg_rdata_load),
        .test_enable (scan_en),
        .gclk        (reg_rdata_clk)
    );

    always_ff @(posedge reg_rdata_clk) begin
        reg_rdata <= access_rdata;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // Register reset seen from core_clk
    // Both synchronizers run without a reset, so that no core register is
    // cleared between edges.
    mtp_sync u_reg_reset_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (reg_reset_pin_n),
        .q     (core_reg_ready)
    );

    mtp_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (reg_request),
        .q     (core_request_seen)
    );

    // Start
    // An access starts only on a request that was seen low since the last
    // start or core reset, so a request still in flight across a clear is
    // never taken twice.
    assign access_start = core_reg_ready && !core_busy && !core_ack && core_request_seen && core_low_seen && !access_busy;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_low_seen <= 1'b0;
        end else if (!core_request_seen) begin
            core_low_seen <= 1'b1;
        end else if (access_start) begin
            core_low_seen <= 1'b0;
        end
    end

    // Acknowledge
    // A clear drops an access in progress; the register file finishes it
    // and its done is ignored.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n || !core_reg_ready) begin
            core_busy <= 1'b0;
            core_ack  <= 1'b0;
        end else if (access_start) begin
            core_busy <= 1'b1;
        end else if (core_busy && access_done) begin
            core_busy <= 1'b0;
            core_ack  <= 1'b1;
        end else if (core_ack && !core_request_seen) begin
            core_ack <= 1'b0;
        end
    end

    // Invariants
    a_start_on_rise : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
        access_start |-> core_request_seen && core_low_seen);
    a_start_idle : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
        access_start |-> !access_busy);
    a_ack_after_request : assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
        $rose(reg_ack) |-> reg_request);

endmodule
