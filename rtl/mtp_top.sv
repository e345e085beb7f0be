// ============================================================================
// mtp_top.sv   Lenana-MTP top level with four sectors
// ============================================================================

module mtp_top
    import mtp_pkg::*;
(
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

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic reg_reset_n;
    logic tap_reset_n;

    // The core reset is asserted at an edge as well as released at one, so
    // that no memory input changes between edges.
    mtp_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    mtp_reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_reset_n)
    );

    mtp_reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_tap_reset_sync (
        .clk       (tck),
        .rst_in_n  (trst_n),
        .test_mode (test_mode),
        .rst_out_n (tap_reset_n)
    );

    // ------------------------------------------------------------------------
    // Crossing counter
    // ------------------------------------------------------------------------

    logic        bx_first;
    logic        close_valid;
    logic [11:0] close_crossing;

    mtp_crossing_counter u_crossing (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .ttc_bc0        (ttc_bc0),
        .bx_first       (bx_first),
        .close_valid    (close_valid),
        .close_crossing (close_crossing)
    );

    // ------------------------------------------------------------------------
    // Sectors
    // ------------------------------------------------------------------------

    logic [3:0]   result_valid;
    logic [255:0] result_words;
    logic [3:0]   ctl_req;
    logic         ctl_we;
    logic [12:0]  ctl_addr;
    logic [31:0]  ctl_wdata;
    logic [3:0]   ctl_ack;
    logic [127:0] ctl_rdata;
    logic         bist_en;
    logic [1:0]   bist_op;
    logic [8:0]   bist_addr;
    logic [1:0]   bist_bg;
    logic [15:0]  sector_fail;
    logic [7:0]   stat_stale;
    logic [7:0]   stat_full;
    logic [3:0]   stale_event;
    logic [3:0]   full_event;

    mtp_sector u_sector0 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .cand0_data  (cand0_data),
        .cand0_valid (cand0_valid),
        .cand1_data  (cand1_data),
        .cand1_valid (cand1_valid),
        .bx_first    (bx_first),
        .res_valid   (result_valid[0]),
        .res_word0   (result_words[31:0]),
        .res_word1   (result_words[63:32]),
        .ctl_req     (ctl_req[0]),
        .ctl_we      (ctl_we),
        .ctl_addr    (ctl_addr),
        .ctl_wdata   (ctl_wdata),
        .ctl_ack     (ctl_ack[0]),
        .ctl_rdata   (ctl_rdata[31:0]),
        .bist_en     (bist_en),
        .bist_op     (bist_op),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_fail   (sector_fail[3:0]),
        .stat_stale  (stat_stale[1:0]),
        .stat_full   (stat_full[1:0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    mtp_sector u_sector1 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .cand0_data  (cand2_data),
        .cand0_valid (cand2_valid),
        .cand1_data  (cand3_data),
        .cand1_valid (cand3_valid),
        .bx_first    (bx_first),
        .res_valid   (result_valid[1]),
        .res_word0   (result_words[95:64]),
        .res_word1   (result_words[127:96]),
        .ctl_req     (ctl_req[1]),
        .ctl_we      (ctl_we),
        .ctl_addr    (ctl_addr),
        .ctl_wdata   (ctl_wdata),
        .ctl_ack     (ctl_ack[1]),
        .ctl_rdata   (ctl_rdata[63:32]),
        .bist_en     (bist_en),
        .bist_op     (bist_op),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_fail   (sector_fail[7:4]),
        .stat_stale  (stat_stale[3:2]),
        .stat_full   (stat_full[3:2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    mtp_sector u_sector2 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .cand0_data  (cand4_data),
        .cand0_valid (cand4_valid),
        .cand1_data  (cand5_data),
        .cand1_valid (cand5_valid),
        .bx_first    (bx_first),
        .res_valid   (result_valid[2]),
        .res_word0   (result_words[159:128]),
        .res_word1   (result_words[191:160]),
        .ctl_req     (ctl_req[2]),
        .ctl_we      (ctl_we),
        .ctl_addr    (ctl_addr),
        .ctl_wdata   (ctl_wdata),
        .ctl_ack     (ctl_ack[2]),
        .ctl_rdata   (ctl_rdata[95:64]),
        .bist_en     (bist_en),
        .bist_op     (bist_op),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_fail   (sector_fail[11:8]),
        .stat_stale  (stat_stale[5:4]),
        .stat_full   (stat_full[5:4]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    mtp_sector u_sector3 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .cand0_data  (cand6_data),
        .cand0_valid (cand6_valid),
        .cand1_data  (cand7_data),
        .cand1_valid (cand7_valid),
        .bx_first    (bx_first),
        .res_valid   (result_valid[3]),
        .res_word0   (result_words[223:192]),
        .res_word1   (result_words[255:224]),
        .ctl_req     (ctl_req[3]),
        .ctl_we      (ctl_we),
        .ctl_addr    (ctl_addr),
        .ctl_wdata   (ctl_wdata),
        .ctl_ack     (ctl_ack[3]),
        .ctl_rdata   (ctl_rdata[127:96]),
        .bist_en     (bist_en),
        .bist_op     (bist_op),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_fail   (sector_fail[15:12]),
        .stat_stale  (stat_stale[7:6]),
        .stat_full   (stat_full[7:6]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    for (genvar s = 0; s < 4; s++) begin : g_discard
        assign stale_event[s] = |stat_stale[2*s +: 2];
        assign full_event[s]  = |stat_full[2*s +: 2];
    end

    // ------------------------------------------------------------------------
    // Merge and trigger output
    // ------------------------------------------------------------------------

    logic         merge_valid;
    logic [127:0] merge_words;
    logic [11:0]  merge_bcid;
    logic         trig_clk;

    logic [255:0] merge_in_words;

    // Lookups already queued when a BIST run starts read the memories
    // through their idle functional port, so every result that closes
    // during the run is emptied here.
    assign merge_in_words = bist_en ? '0 : result_words;

    // The sectors add no sector number; the merge fills it in.
    mtp_merge u_merge (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .in_valid  (close_valid),
        .in_words  (merge_in_words),
        .in_bcid   (close_crossing),
        .out_valid (merge_valid),
        .out_words (merge_words),
        .out_bcid  (merge_bcid)
    );

    mtp_clock_gate u_trig_gate (
        .clk         (core_clk),
        .enable      (merge_valid),
        .test_enable (scan_en),
        .gclk        (trig_clk)
    );

    always_ff @(posedge trig_clk) begin
        trig_data <= merge_words;
        trig_bcid <= merge_bcid;
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            trig_valid <= 1'b0;
        end else begin
            trig_valid <= merge_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    logic [8:0]   accept_latency;
    logic         accept_lost;
    logic [1:0]   readout_fail;
    logic         robuf_men;
    logic         robuf_wen;
    logic         robuf_ren;
    logic [8:0]   robuf_addr;
    logic [127:0] robuf_din;
    logic [127:0] robuf_dout;
    logic         robuf_bist_en;
    logic         robuf_bist_men;
    logic         robuf_bist_wen;
    logic         robuf_bist_ren;
    logic [8:0]   robuf_bist_addr;
    logic [63:0]  robuf_bist_din;

    mtp_readout u_readout (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .write_valid    (merge_valid),
        .write_data     (merge_words),
        .trig_bcid      (trig_bcid),
        .accept         (ttc_accept),
        .accept_latency (accept_latency),
        .accept_lost    (accept_lost),
        .bist_en        (bist_en),
        .bist_op        (bist_op),
        .bist_addr      (bist_addr),
        .bist_bg        (bist_bg),
        .bist_fail      (readout_fail),
        .mem_men        (robuf_men),
        .mem_wen        (robuf_wen),
        .mem_ren        (robuf_ren),
        .mem_addr       (robuf_addr),
        .mem_din        (robuf_din),
        .mem_dout       (robuf_dout),
        .mem_bist_en    (robuf_bist_en),
        .mem_bist_men   (robuf_bist_men),
        .mem_bist_wen   (robuf_bist_wen),
        .mem_bist_ren   (robuf_bist_ren),
        .mem_bist_addr  (robuf_bist_addr),
        .mem_bist_din   (robuf_bist_din),
        .ro_data        (ro_data),
        .ro_valid       (ro_valid),
        .ro_bcid        (ro_bcid)
    );

    // Buffer 0 holds slots 0 and 1, buffer 1 slots 2 and 3.
    mtp_sram_512x64 u_robuf0 (
        .clk       (core_clk),
        .men       (robuf_men),
        .wen       (robuf_wen),
        .ren       (robuf_ren),
        .addr      (robuf_addr),
        .din       (robuf_din[63:0]),
        .bm        ({64{1'b1}}),
        .dout      (robuf_dout[63:0]),
        .bist_en   (robuf_bist_en),
        .bist_men  (robuf_bist_men),
        .bist_wen  (robuf_bist_wen),
        .bist_ren  (robuf_bist_ren),
        .bist_addr (robuf_bist_addr),
        .bist_din  (robuf_bist_din),
        .bist_bm   ({64{1'b1}})
    );

    mtp_sram_512x64 u_robuf1 (
        .clk       (core_clk),
        .men       (robuf_men),
        .wen       (robuf_wen),
        .ren       (robuf_ren),
        .addr      (robuf_addr),
        .din       (robuf_din[127:64]),
        .bm        ({64{1'b1}}),
        .dout      (robuf_dout[127:64]),
        .bist_en   (robuf_bist_en),
        .bist_men  (robuf_bist_men),
        .bist_wen  (robuf_bist_wen),
        .bist_ren  (robuf_bist_ren),
        .bist_addr (robuf_bist_addr),
        .bist_din  (robuf_bist_din),
        .bist_bm   ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Register bridge and register file
    // ------------------------------------------------------------------------

    logic                   access_start;
    logic                   access_we;
    logic [15:0]            access_addr;
    logic [31:0]            access_wdata;
    logic                   access_busy;
    logic                   access_done;
    logic [31:0]            access_rdata;
    logic                   mbist_start;
    logic                   mbist_running;
    logic                   mbist_done;
    logic [BIST_MACROS-1:0] mbist_fail;

    mtp_reg_bridge u_bridge (
        .scan_en          (scan_en),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_reset_n),
        .core_reset_pin_n (core_rst_n),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .core_clk         (core_clk),
        .core_rst_n       (core_reset_n),
        .reg_reset_pin_n  (reg_rst_n),
        .access_start     (access_start),
        .access_we        (access_we),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_busy      (access_busy),
        .access_done      (access_done),
        .access_rdata     (access_rdata)
    );

    mtp_reg_file u_reg_file (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .access_start   (access_start),
        .access_we      (access_we),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_busy    (access_busy),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .ctl_req        (ctl_req),
        .ctl_we         (ctl_we),
        .ctl_addr       (ctl_addr),
        .ctl_wdata      (ctl_wdata),
        .ctl_ack        (ctl_ack),
        .ctl_rdata      (ctl_rdata),
        .stale_event    (stale_event),
        .full_event     (full_event),
        .accept_lost    (accept_lost),
        .accept_latency (accept_latency),
        .mbist_start    (mbist_start),
        .mbist_running  (mbist_running),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    // ------------------------------------------------------------------------
    // Memory BIST and TAP
    // ------------------------------------------------------------------------

    logic tap_mbist_request;
    logic mbist_request;

    mtp_sync u_mbist_request_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (tap_mbist_request),
        .q     (mbist_request)
    );

    mtp_mbist u_mbist (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .ctrl_start  (mbist_start),
        .tap_request (mbist_request),
        .bist_en     (bist_en),
        .bist_op     (bist_op),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .fail        ({readout_fail, sector_fail}),
        .running     (mbist_running),
        .done        (mbist_done),
        .fail_flags  (mbist_fail)
    );

    mtp_tap u_tap (
        .tck           (tck),
        .rst_n         (tap_reset_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .mbist_request (tap_mbist_request),
        .mbist_running (mbist_running),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own chains are stitched after placement.
    assign scan_out[19:16] = 4'd0;

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < 4; s++) begin : g_close_check
        a_close_aligned : assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
            result_valid[s] == close_valid);
    end

endmodule
