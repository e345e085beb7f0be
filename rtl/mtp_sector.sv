// ============================================================================
// mtp_sector.sv   sector partition: lookup, interpolation and sorting
// ============================================================================

module mtp_sector #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic          core_clk,
    input  logic          core_rst_n,

    // West edge: candidate links
    input  logic [71:0]   cand0_data,
    input  logic          cand0_valid,
    input  logic [71:0]   cand1_data,
    input  logic          cand1_valid,

    // Crossing start
    input  logic          bx_first,

    // Results
    output logic          res_valid,
    output logic [31:0]   res_word0,
    output logic [31:0]   res_word1,

    // Control port
    input  logic          ctl_req,
    input  logic          ctl_we,
    input  logic [12:0]   ctl_addr,
    input  logic [31:0]   ctl_wdata,
    output logic          ctl_ack,
    output logic [31:0]   ctl_rdata,

    // Memory BIST
    input  logic          bist_en,
    input  logic [1:0]    bist_op,
    input  logic [8:0]    bist_addr,
    input  logic [1:0]    bist_bg,
    output logic [3:0]    bist_fail,

    // Discard events
    output logic [1:0]    stat_stale,
    output logic [1:0]    stat_full,

    // Scan
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [3:0]    scan_in,
    output logic [3:0]    scan_out
);

endmodule
