// ============================================================================
// scan_shift_tb.sv   shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD = 50.0;
    localparam int  EXTRA  = 128;

    logic              clock     = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clock = ~clock;

    // ------------------------------------------------------------------ DUT
    // Resets stay released and every other input low; test_mode takes the
    // resets straight from their pins.
`ifdef TOP_LEVEL
    mtp_top dut (
        .core_clk   (clock),
        .reg_clk    (clock),
        .tck        (1'b0),
        .core_rst_n (1'b1),
        .reg_rst_n  (1'b1),
        .trst_n     (1'b1),
        .cand0_data (72'd0), .cand0_valid (1'b0),
        .cand1_data (72'd0), .cand1_valid (1'b0),
        .cand2_data (72'd0), .cand2_valid (1'b0),
        .cand3_data (72'd0), .cand3_valid (1'b0),
        .cand4_data (72'd0), .cand4_valid (1'b0),
        .cand5_data (72'd0), .cand5_valid (1'b0),
        .cand6_data (72'd0), .cand6_valid (1'b0),
        .cand7_data (72'd0), .cand7_valid (1'b0),
        .trig_data  (),
        .trig_valid (),
        .trig_bcid  (),
        .ro_data    (),
        .ro_valid   (),
        .ro_bcid    (),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (),
        .reg_rdata  (),
        .ttc_bc0    (1'b0),
        .ttc_accept (1'b0),
        .tms        (1'b1),
        .tdi        (1'b0),
        .tdo        (),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    mtp_sector dut (
        .core_clk   (clock),
        .core_rst_n (1'b1),
        .cand0_data (72'd0),
        .cand0_valid(1'b0),
        .cand1_data (72'd0),
        .cand1_valid(1'b0),
        .bx_first   (1'b0),
        .res_valid  (),
        .res_word0  (),
        .res_word1  (),
        .ctl_req    (1'b0),
        .ctl_we     (1'b0),
        .ctl_addr   (13'd0),
        .ctl_wdata  (32'd0),
        .ctl_ack    (),
        .ctl_rdata  (),
        .bist_en    (1'b0),
        .bist_op    (2'd0),
        .bist_addr  (9'd0),
        .bist_bg    (2'd0),
        .bist_fail  (),
        .stat_stale (),
        .stat_full  (),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // ---------------------------------------------------------------- shift
    // Each cycle's pattern is driven after the falling edge and taken at the
    // next rising edge, so chain c shows it CHAIN_LENGTH[c] falling edges later.
    logic [CHAINS-1:0] sent [$];
    int                mismatches [CHAINS];
    int                longest;
    int                seed;
    int                failed;

    initial begin
        longest = 0;
        foreach (CHAIN_LENGTH[c]) begin
            mismatches[c] = 0;
            if (CHAIN_LENGTH[c] > longest)
                longest = CHAIN_LENGTH[c];
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
            @(negedge clock);
            foreach (CHAIN_LENGTH[c]) begin
                if (cycle >= CHAIN_LENGTH[c]) begin
                    logic expected;
                    expected = sent[cycle - CHAIN_LENGTH[c]][c] ^ CHAIN_INVERTED[c];
                    if (scan_out[c] !== expected) begin
                        if (mismatches[c] == 0)
                            $display("FAIL chain %0d: scan_out is %b at cycle %0d, %b was shifted in %0d cycles earlier",
                                     c, scan_out[c], cycle, expected, CHAIN_LENGTH[c]);
                        mismatches[c]++;
                    end
                end
            end
            scan_in = CHAINS'($urandom) ^ (CHAINS'($urandom) << 16);
            sent.push_back(scan_in);
        end

        failed = 0;
        begin
            foreach (CHAIN_LENGTH[c]) begin
                $display("chain %2d  %5d flops  %4d mismatches in %0d cycles", c, CHAIN_LENGTH[c],
                         mismatches[c], EXTRA + longest - CHAIN_LENGTH[c]);
                if (mismatches[c] != 0)
                    failed++;
            end
            if (failed != 0) begin
                $error("scan shift: %0d of %0d chains broken", failed, CHAINS);
                $display("scan shift: FAIL (%0d of %0d chains)", failed, CHAINS);
            end
            else begin
                $display("scan shift: PASS (%0d chains, longest %0d flops, %0d cycles)", CHAINS, longest,
                         longest + EXTRA);
            end
        end
        $finish;
    end

endmodule
