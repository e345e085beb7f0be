// ============================================================================
// mtp_mbist.sv   March C- memory BIST controller
// ============================================================================

module mtp_mbist
    import mtp_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    // Start requests
    input  logic                   ctrl_start,
    input  logic                   tap_request,

    // Operation to the collars
    output logic                   bist_en,
    output logic [1:0]             bist_op,
    output logic [8:0]             bist_addr,
    output logic [1:0]             bist_bg,
    input  logic [BIST_MACROS-1:0] fail,

    // Status
    output logic                   running,
    output logic                   done,
    output logic [BIST_MACROS-1:0] fail_flags
);

    typedef enum logic [1:0] {
        IDLE,
        CLEAR,
        MARCH,
        DRAIN
    } state_t;

    // Drain cycles from the last operation to the fail flags: one to the
    // collar, three to its comparison, one to bist_fail, and margin.
    localparam int DRAIN_CYCLES = 8;

    state_t     state;
    logic       tap_armed;
    logic       start;
    logic       background;
    logic [2:0] element;
    logic [8:0] address;
    logic       second;
    logic [2:0] drain_count;
    logic       two_ops;
    logic       downward;
    logic       last_address;
    logic       value;
    logic [1:0] op_now;
    logic [1:0] bg_now;

    // Start
    // A TAP request counts only as a rise after a low level seen since core
    // reset, so a level still held from before the reset starts nothing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_armed <= 1'b0;
        end else begin
            tap_armed <= !tap_request;
        end
    end

    assign start = (state == IDLE) && (ctrl_start || (tap_request && tap_armed));

    // March C- elements, per background
    //   0  up    w0
    //   1  up    r0 w1
    //   2  up    r1 w0
    //   3  down  r0 w1
    //   4  down  r1 w0
    //   5  up    r0
    assign two_ops      = (element != 3'd0) && (element != 3'd5);
    assign downward     = (element == 3'd3) || (element == 3'd4);
    assign last_address = downward ? (address == 9'd0) : (address == 9'd511);
    assign value        = ((element == 3'd2) || (element == 3'd4)) ? !second : (second && two_ops);

    always_comb begin
        if (element == 3'd0) begin
            op_now = BIST_WRITE;
        end else if (element == 3'd5) begin
            op_now = BIST_READ;
        end else begin
            op_now = second ? BIST_WRITE : BIST_READ;
        end
    end

    // Backgrounds: solid 00/11, alternating 01/10
    assign bg_now = {value, value ^ background};

    // Sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            background  <= 1'b0;
            element     <= 3'd0;
            address     <= 9'd0;
            second      <= 1'b0;
            drain_count <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= CLEAR;
                        background <= 1'b0;
                        element    <= 3'd0;
                        address    <= 9'd0;
                        second     <= 1'b0;
                    end
                end
                CLEAR: begin
                    state <= MARCH;
                end
                MARCH: begin
                    if (two_ops && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!last_address) begin
                            address <= downward ? address - 9'd1 : address + 9'd1;
                        end else if (element != 3'd5) begin
                            element <= element + 3'd1;
                            address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
                        end else if (!background) begin
                            background <= 1'b1;
                            element    <= 3'd0;
                            address    <= 9'd0;
                        end else begin
                            state       <= DRAIN;
                            drain_count <= 3'd0;
                        end
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Operation registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_op <= BIST_IDLE;
        end else begin
            bist_en <= (state != IDLE);
            case (state)
                CLEAR:   bist_op <= BIST_CLEAR;
                MARCH:   bist_op <= op_now;
                default: bist_op <= BIST_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        bist_addr <= address;
        bist_bg   <= bg_now;
    end

    // Status
    // A run abandoned by core reset leaves every status bit at 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running    <= 1'b0;
            done       <= 1'b0;
            fail_flags <= '0;
        end else if (start) begin
            running    <= 1'b1;
            fail_flags <= '0;
        end else if ((state == DRAIN) && (drain_count == 3'(DRAIN_CYCLES - 1))) begin
            running    <= 1'b0;
            done       <= 1'b1;
            fail_flags <= fail;
        end
    end

    // Invariants
    a_start_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        start |-> !running);
    a_element_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        element <= 3'd5);

endmodule
