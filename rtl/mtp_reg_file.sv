// ============================================================================
// mtp_reg_file.sv   top registers and sector control-port requests
// ============================================================================

module mtp_reg_file
    import mtp_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Access from the bridge
    input  logic                   access_start,
    input  logic                   access_we,
    input  logic [15:0]            access_addr,
    input  logic [31:0]            access_wdata,
    output logic                   access_busy,
    output logic                   access_done,
    output logic [31:0]            access_rdata,

    // Sector control ports
    output logic [3:0]             ctl_req,
    output logic                   ctl_we,
    output logic [12:0]            ctl_addr,
    output logic [31:0]            ctl_wdata,
    input  logic [3:0]             ctl_ack,
    input  logic [127:0]           ctl_rdata,

    // Events
    input  logic [3:0]             stale_event,
    input  logic [3:0]             full_event,
    input  logic                   accept_lost,

    // Controls and status
    output logic [8:0]             accept_latency,
    output logic                   mbist_start,
    input  logic                   mbist_running,
    input  logic                   mbist_done,
    input  logic [BIST_MACROS-1:0] mbist_fail
);

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        SECTOR
    } state_t;

    state_t      state;
    logic        command_clk;
    logic        command_we;
    logic [15:0] command_addr;
    logic [31:0] command_wdata;
    logic [1:0]  sector;
    logic        top_access;
    logic        top_write;
    logic [31:0] top_rdata;
    logic [7:0]  discard_status;
    logic [15:0] accept_overrun;
    logic        write_latency;
    logic        write_mbist;
    logic        write_discard;
    logic        write_overrun;

    // Command registers
    // The bridge's held fields are stable while its request is seen, so
    // they are taken once, at the start, and drive the control ports for
    // the whole access.
    mtp_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (access_start),
        .test_enable (scan_en),
        .gclk        (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_we    <= access_we;
        command_addr  <= access_addr;
        command_wdata <= access_wdata;
    end

    assign sector     = command_addr[14:13];
    assign top_access = command_addr[15];
    assign ctl_we     = command_we;
    assign ctl_addr   = command_addr[12:0];
    assign ctl_wdata  = command_wdata;

    // Access sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            ctl_req     <= 4'd0;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (access_start) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (top_access) begin
                        state       <= IDLE;
                        access_done <= 1'b1;
                    end else begin
                        state           <= SECTOR;
                        ctl_req[sector] <= 1'b1;
                    end
                end
                SECTOR: begin
                    if (ctl_ack[sector]) begin
                        state       <= IDLE;
                        ctl_req     <= 4'd0;
                        access_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign access_busy = (state != IDLE);

    // Read data
    always_ff @(posedge clk) begin
        if ((state == EXECUTE) && top_access) begin
            access_rdata <= top_rdata;
        end else if ((state == SECTOR) && ctl_ack[sector]) begin
            access_rdata <= ctl_rdata[32*sector +: 32];
        end
    end

    // Top register decode
    assign top_write     = (state == EXECUTE) && top_access && command_we && (command_addr[14:3] == 12'd0);
    assign write_latency = top_write && (command_addr[2:0] == REG_ACCEPT_LATENCY[2:0]);
    assign write_mbist   = top_write && (command_addr[2:0] == REG_MBIST_CTRL[2:0]);
    assign write_discard = top_write && (command_addr[2:0] == REG_DISCARD_STATUS[2:0]);
    assign write_overrun = top_write && (command_addr[2:0] == REG_ACCEPT_OVERRUN[2:0]);

    always_comb begin
        top_rdata = 32'd0;
        if (command_addr[14:3] == 12'd0) begin
            case (command_addr[2:0])
                REG_ID[2:0]:             top_rdata = CHIP_ID;
                REG_ACCEPT_LATENCY[2:0]: top_rdata = {23'd0, accept_latency};
                REG_MBIST_CTRL[2:0]:     top_rdata = {31'd0, mbist_running};
                REG_MBIST_STATUS[2:0]:   top_rdata = {mbist_running, mbist_done, 12'd0, mbist_fail};
                REG_DISCARD_STATUS[2:0]: top_rdata = {24'd0, discard_status};
                REG_ACCEPT_OVERRUN[2:0]: top_rdata = {16'd0, accept_overrun};
                default:                 top_rdata = 32'd0;
            endcase
        end
    end

    // ACCEPT_LATENCY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_latency <= 9'd0;
        end else if (write_latency) begin
            accept_latency <= command_wdata[8:0];
        end
    end

    // MBIST_CTRL
    // The controller ignores a start while a run is in progress.
    assign mbist_start = write_mbist && command_wdata[0];

    // DISCARD_STATUS
    // An event in the cycle of a clearing write keeps its bit set.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard_status <= 8'd0;
        end else begin
            discard_status <= {full_event, stale_event} | (discard_status & ~({8{write_discard}} & command_wdata[7:0]));
        end
    end

    // ACCEPT_OVERRUN
    // A write in the cycle of a lost accept leaves the count at 1.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_overrun <= 16'd0;
        end else if (write_overrun) begin
            accept_overrun <= {15'd0, accept_lost};
        end else if (accept_lost && (accept_overrun != 16'hFFFF)) begin
            accept_overrun <= accept_overrun + 16'd1;
        end
    end

    // Invariants
    a_one_sector : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0(ctl_req));
    a_start_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        access_start |-> (state == IDLE));

endmodule
