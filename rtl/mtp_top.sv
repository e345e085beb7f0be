// ============================================================================
// mtp_top.sv   Lenana-MTP top level with four sectors
// ============================================================================

module mtp_top (
    // Clocks and resets
    input  logic          core_clk,
    input  logic          reg_clk,
    input  logic          tck,
    input  logic          core_rst_n,
    input  logic          reg_rst_n,
    input  logic          trst_n,

    // Candidate links, link 2s+l feeds sector s
    input  logic [71:0]   cand0_data,
    input  logic          cand0_valid,
    input  logic [71:0]   cand1_data,
    input  logic          cand1_valid,
    input  logic [71:0]   cand2_data,
    input  logic          cand2_valid,
    input  logic [71:0]   cand3_data,
    input  logic          cand3_valid,
    input  logic [71:0]   cand4_data,
    input  logic          cand4_valid,
    input  logic [71:0]   cand5_data,
    input  logic          cand5_valid,
    input  logic [71:0]   cand6_data,
    input  logic          cand6_valid,
    input  logic [71:0]   cand7_data,
    input  logic          cand7_valid,

    // Trigger output
    output logic [127:0]  trig_data,
    output logic          trig_valid,
    output logic [11:0]   trig_bcid,

    // Readout
    output logic [127:0]  ro_data,
    output logic          ro_valid,
    output logic [11:0]   ro_bcid,

    // Register port
    input  logic          reg_req,
    input  logic          reg_we,
    input  logic [15:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,

    // Timing and trigger control
    input  logic          ttc_bc0,
    input  logic          ttc_accept,

    // Test access port
    input  logic          tms,
    input  logic          tdi,
    output logic          tdo,

    // Scan
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [19:0]   scan_in,
    output logic [19:0]   scan_out
);

endmodule
