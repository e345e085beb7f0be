// ============================================================================
// mtp_pkg.sv   shared widths, timing and register map
// ============================================================================

package mtp_pkg;

    // Candidate word
    localparam int CAND_W      = 72;
    localparam int SEG_W       = 24;
    localparam int POS_W       = 12;
    localparam int ANGLE_W     = 8;
    localparam int QUAL_W      = 4;

    // Result word fields
    localparam int RES_W       = 32;
    localparam int RES_VALID   = 31;
    localparam int RES_SECTOR  = 29;   // [30:29]
    localparam int RES_LINK    = 28;
    localparam int RES_TILE    = 25;   // [27:25]
    localparam int RES_RANK    = 16;   // [24:16]
    localparam int RANK_W      = 9;
    localparam int QP_W        = 16;

    // Crossing timing, in core cycles from the phase-0 capture edge
    localparam int LAST_GRANT  = 11;
    localparam int CLOSE_DELAY = 18;
    localparam int ORBIT       = 3564;

    // Tables
    localparam int BANKS       = 4;
    localparam int WORD_AW     = 9;
    localparam int TILES       = 8;
    localparam int ETA_THRESHOLDS = 7;

    // Sector control-port registers, ctl_addr[12] = 1
    localparam logic [11:0] CTL_ETA_THR0    = 12'h000;
    localparam logic [11:0] CTL_TILE_SCALE0 = 12'h008;
    localparam logic [11:0] CTL_STALE0      = 12'h010;
    localparam logic [11:0] CTL_STALE1      = 12'h011;
    localparam logic [11:0] CTL_FULL0       = 12'h012;
    localparam logic [11:0] CTL_FULL1       = 12'h013;

    // Top registers, reg_addr[15] = 1
    localparam logic [14:0] REG_ID             = 15'h0000;
    localparam logic [14:0] REG_ACCEPT_LATENCY = 15'h0001;
    localparam logic [14:0] REG_MBIST_CTRL     = 15'h0002;
    localparam logic [14:0] REG_MBIST_STATUS   = 15'h0003;
    localparam logic [14:0] REG_DISCARD_STATUS = 15'h0004;
    localparam logic [14:0] REG_ACCEPT_OVERRUN = 15'h0005;

    localparam logic [31:0] CHIP_ID   = 32'h4D54_5031;
    localparam logic [31:0] JTAG_IDCODE = 32'h14D5_4001;

    // BIST operations
    localparam logic [1:0] BIST_IDLE  = 2'b00;
    localparam logic [1:0] BIST_WRITE = 2'b01;
    localparam logic [1:0] BIST_READ  = 2'b10;
    localparam logic [1:0] BIST_CLEAR = 2'b11;

    // Memories tested by one BIST run: 16 table banks, 2 readout buffers
    localparam int BIST_MACROS = 18;

    // TAP instructions
    localparam logic [3:0] IR_CAPTURE      = 4'b0101;
    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_REQ    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

endpackage
