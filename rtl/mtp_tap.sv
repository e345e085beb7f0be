// ============================================================================
// mtp_tap.sv   IEEE 1149.1 test access port with BIST registers
// ============================================================================

module mtp_tap
    import mtp_pkg::*;
(
    input  logic                   tck,
    input  logic                   rst_n,
    input  logic                   tms,
    input  logic                   tdi,
    output logic                   tdo,

    // BIST request level and status from the core
    output logic                   mbist_request,
    input  logic                   mbist_running,
    input  logic                   mbist_done,
    input  logic [BIST_MACROS-1:0] mbist_fail
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t             state;
    tap_state_t             state_next;
    logic [3:0]             instruction;
    logic [3:0]             ir_shift;
    logic [31:0]            dr_shift;
    logic                   status_running;
    logic                   status_done;
    logic [BIST_MACROS-1:0] status_fail;

    // Status synchronizers
    // The status bits change only at the start and the end of a run, so
    // each bit crosses on its own.
    mtp_sync u_running_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (mbist_running),
        .q     (status_running)
    );

    mtp_sync u_done_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (mbist_done),
        .q     (status_done)
    );

    for (genvar i = 0; i < BIST_MACROS; i++) begin : g_fail_sync
        mtp_sync u_fail_sync (
            .clk   (tck),
            .rst_n (rst_n),
            .d     (mbist_fail[i]),
            .q     (status_fail[i])
        );
    end

    // State machine
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    // The update takes effect at the rising edge that leaves Update-IR,
    // which no instruction can observe before Capture-DR.
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            instruction <= IR_IDCODE;
            ir_shift    <= 4'd0;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IR_IDCODE;
                CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
                SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default:          ;
            endcase
        end
    end

    // Data registers
    // One shift register serves every instruction; its length is set by
    // the bit that tdi enters.
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift <= JTAG_IDCODE;
                IR_MBIST_REQ:    dr_shift <= {31'd0, mbist_request};
                IR_MBIST_STATUS: dr_shift <= {12'd0, status_running, status_done, status_fail};
                default:         dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                IR_MBIST_STATUS: dr_shift <= {12'd0, tdi, dr_shift[19:1]};
                default:         dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // BIST request level
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            mbist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            mbist_request <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_REQ)) begin
            mbist_request <= dr_shift[0];
        end
    end

    // Test data out, from the falling edge
    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else begin
            case (state)
                SHIFT_IR: tdo <= ir_shift[0];
                SHIFT_DR: tdo <= dr_shift[0];
                default:  tdo <= 1'b0;
            endcase
        end
    end

endmodule
