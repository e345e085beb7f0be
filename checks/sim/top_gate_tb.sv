// ============================================================================
// top_gate_tb.sv   reset and memory BIST on the top's gate netlist
// ============================================================================

`timescale 1ns/1ps

module top_gate_tb;

    // The core clock's period in ns, which a speed grade gives by plusarg
    function automatic real core_period_ns();
        real period = 8.3167;
        void'($value$plusargs("core_period_ns=%f", period));
        return period;
    endfunction

    real            core_period = core_period_ns();
    localparam real REG_PERIOD  = 25.0;
    localparam real TCK_PERIOD  = 50.0;

    // A March C- element visits each word once or twice, so a run of both
    // backgrounds gives every word 10 reads and 10 writes.
    localparam int BIST_MARGIN  = 1024;
    localparam int STATUS_READS = 64;
    localparam int WORD_VISITS  = 20;
    localparam int WORD_LIMIT   = 1024;

    localparam logic [15:0] REG_ID       = 16'h8000;
    localparam logic [15:0] MBIST_CTRL   = 16'h8002;
    localparam logic [15:0] MBIST_STATUS = 16'h8003;

    logic         core_clk   = 1'b0;
    logic         reg_clk    = 1'b0;
    logic         tck        = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         reg_rst_n  = 1'b1;
    logic         trst_n     = 1'b1;

    logic         reg_req    = 1'b0;
    logic         reg_we     = 1'b0;
    logic [15:0]  reg_addr   = '0;
    logic [31:0]  reg_wdata  = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    wire  [127:0] trig_data;
    wire          trig_valid;
    wire  [11:0]  trig_bcid;
    wire  [127:0] ro_data;
    wire          ro_valid;
    wire  [11:0]  ro_bcid;
    wire          tdo;
    wire  [19:0]  scan_out;

    always #(core_period / 2) core_clk = ~core_clk;
    always #(REG_PERIOD / 2)  reg_clk  = ~reg_clk;
    always #(TCK_PERIOD / 2)  tck      = ~tck;

    // ------------------------------------------------------------------ DUT
    mtp_top dut (
        .core_clk   (core_clk),
        .reg_clk    (reg_clk),
        .tck        (tck),
        .core_rst_n (core_rst_n),
        .reg_rst_n  (reg_rst_n),
        .trst_n     (trst_n),
        .cand0_data (72'd0), .cand0_valid (1'b0),
        .cand1_data (72'd0), .cand1_valid (1'b0),
        .cand2_data (72'd0), .cand2_valid (1'b0),
        .cand3_data (72'd0), .cand3_valid (1'b0),
        .cand4_data (72'd0), .cand4_valid (1'b0),
        .cand5_data (72'd0), .cand5_valid (1'b0),
        .cand6_data (72'd0), .cand6_valid (1'b0),
        .cand7_data (72'd0), .cand7_valid (1'b0),
        .trig_data  (trig_data),
        .trig_valid (trig_valid),
        .trig_bcid  (trig_bcid),
        .ro_data    (ro_data),
        .ro_valid   (ro_valid),
        .ro_bcid    (ro_bcid),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .ttc_bc0    (1'b0),
        .ttc_accept (1'b0),
        .tms        (1'b1),
        .tdi        (1'b0),
        .tdo        (tdo),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (20'd0),
        .scan_out   (scan_out)
    );

    // -------------------------------------------------------- fault injection
    // One read data bit of sector 2's bank 1 stuck at 1, which every read of
    // a 0 in that bit must report.
`ifdef INJECT_FAULT
    initial force dut.u_sector2.\u_bank1.u_macro .A_DOUT[5] = 1'b1;
`endif

    // ----------------------------------------------------------- helpers
    int failures = 0;
    int cycle    = 0;

    always @(posedge core_clk) cycle++;

    task automatic fail(string text);
        failures++;
        $display("FAIL %s", text);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Four-phase transfer on the register port
    task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        int waited;
        @(negedge reg_clk);
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited    = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 400);
        read_data = reg_rdata;
        if (reg_ack !== 1'b1)
            fail($sformatf("no reg_ack for address %h (reg_ack is %b)", address, reg_ack));
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited  = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < 400);
        if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack does not fall after address %h (reg_ack is %b)", address, reg_ack));
    endtask

    // ------------------------------------------------------------- resets
    // The resets fall after time 0 so that asynchronous clears act, and are
    // held for 400 ns, over the 100 ns that the interface asks.
    task automatic apply_resets();
        #1;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        trst_n     = 1'b0;
        #400;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
    endtask

    // ----------------------------------------------------- unknown outputs
    function automatic bit known(logic [31:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++)
            if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                return 0;
        return 1;
    endfunction

    task automatic check_outputs(int settle, int cycles);
        int unknown = 0;
        int unknown_cycles [string];
        logic value;
        core_cycles(settle);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            bit any = 0;
            @(negedge core_clk);
            foreach (scan_out[index]) begin
                value = scan_out[index];
                if (value !== 1'b0 && value !== 1'b1) begin
                    unknown_cycles[$sformatf("scan_out[%0d]", index)]++;
                    any = 1;
                end
            end
            if (!known(trig_valid, 1)) begin unknown_cycles["trig_valid"]++; any = 1; end
            if (!known(ro_valid, 1))   begin unknown_cycles["ro_valid"]++;   any = 1; end
            if (!known(reg_ack, 1))    begin unknown_cycles["reg_ack"]++;    any = 1; end
            if (!known(tdo, 1))        begin unknown_cycles["tdo"]++;        any = 1; end
            if (any) begin
                if (unknown < 5)
                    fail($sformatf("cycle %0d after reset: trig_valid %b ro_valid %b reg_ack %b tdo %b scan_out %b",
                                   settle + cycle, trig_valid, ro_valid, reg_ack, tdo, scan_out));
                unknown++;
            end
        end
        foreach (unknown_cycles[name])
            $display("control output %s unknown in %0d of %0d cycles", name, unknown_cycles[name], cycles);
        $display("control outputs unknown in %0d of %0d cycles, from cycle %0d after reset",
                 unknown, cycles, settle);
    endtask

    // --------------------------------------------------------- ID register
    task automatic check_id();
        logic [31:0] id;
        logic [31:0] expected;
        if (!$value$plusargs("chip_id=%h", expected)) begin
            fail("no +chip_id given");
            return;
        end
        reg_transfer(1'b0, REG_ID, 32'h0, id);
        if (id !== expected)
            fail($sformatf("ID register reads %h, expected %h", id, expected));
        else
            $display("ID register reads %h", id);
    endtask

    // --------------------------------------------------------------- BIST
    function automatic string macro_name(int index);
        if (index < 16)
            return $sformatf("sector %0d bank %0d", index / 4, index % 4);
        return $sformatf("readout buffer %0d", index - 16);
    endfunction

`ifdef BIST_PORTS
    // Each memory's BIST port is sampled at the falling edge of its own
    // clock, half a cycle ahead of the edge that takes the access.
    `include "macros.svh"

    bit sampling = 0;
    int reads    [18];
    int writes   [18];
    int unknown  [18];
    int beyond   [18];
    int first    [18];
    int last     [18];
    int visits   [18][WORD_LIMIT];

    function automatic void sample_port(int index, logic enable, logic select, logic write, logic read,
                                        logic [15:0] address);
        if (!sampling || enable === 1'b0)
            return;
        if (enable !== 1'b1 || !known({write, read, select}, 3)) begin
            unknown[index]++;
            return;
        end
        if (select !== 1'b1)
            return;
        if (!known(address, 16) || write === read) begin
            unknown[index]++;
            return;
        end
        if (write)
            writes[index]++;
        else
            reads[index]++;
        if (address >= MACRO_WORDS[index] || address >= WORD_LIMIT)
            beyond[index]++;
        else
            visits[index][address]++;
        if (first[index] < 0)
            first[index] = cycle;
        last[index] = cycle;
    endfunction

    // Every word of every memory must see both backgrounds' whole March C-,
    // all memories must start together, and the run must last exactly the
    // given cycles.
    task automatic check_ports(int expected_cycles);
        int start = -1;
        int stop  = -1;
        if (MACROS != 18)
            fail($sformatf("the netlists hold %0d memories, not 18", MACROS));
        for (int index = 0; index < MACROS; index++) begin
            int    words = MACRO_WORDS[index];
            int    wrong = 0;
            string name  = macro_name(index);
            for (int word = 0; word < words && word < WORD_LIMIT; word++)
                if (visits[index][word] != WORD_VISITS)
                    wrong++;
            while (name.len() < 17)
                name = {name, " "};
            $display("port %s %5d words  %6d reads  %6d writes  cycles %0d to %0d",
                     name, words, reads[index], writes[index], first[index], last[index]);
            if (unknown[index] != 0)
                fail($sformatf("port %s: unknown enable, operation or address in %0d cycles",
                               macro_name(index), unknown[index]));
            if (beyond[index] != 0)
                fail($sformatf("port %s: %0d accesses beyond word %0d", macro_name(index), beyond[index], words - 1));
            if (reads[index] != WORD_VISITS / 2 * words || writes[index] != WORD_VISITS / 2 * words || wrong != 0)
                fail($sformatf("port %s: %0d reads and %0d writes, %0d of %0d words not visited %0d times",
                               macro_name(index), reads[index], writes[index], wrong, words, WORD_VISITS));
            if (first[index] < 0)
                continue;
            if (start < 0 || first[index] < start)
                start = first[index];
            if (last[index] > stop)
                stop = last[index];
        end
        for (int index = 0; index < MACROS; index++)
            if (first[index] != start)
                fail($sformatf("port %s starts at cycle %0d, the first memory at %0d",
                               macro_name(index), first[index], start));
        if (start < 0)
            fail("march: no memory was accessed");
        else if (stop - start + 1 != expected_cycles)
            fail($sformatf("march: %0d cycles from the first access to the last, expected %0d",
                           stop - start + 1, expected_cycles));
        else
            $display("march of %0d memories in parallel: %0d cycles from cycle %0d", MACROS, stop - start + 1, start);
    endtask
`endif

    task automatic run_bist();
        logic [31:0] status;
        int          status_reads;
        int          bist_cycles;
        if (!$value$plusargs("bist_cycles=%d", bist_cycles)) begin
            fail("no +bist_cycles given");
            return;
        end
`ifdef BIST_PORTS
        foreach (first[index]) begin
            first[index] = -1;
            last[index]  = -1;
        end
        sampling = 1;
`endif
        core_cycles(64);
        reg_transfer(1'b1, MBIST_CTRL, 32'h1, status);
        reg_transfer(1'b0, MBIST_STATUS, 32'h0, status);
        if (status[31] !== 1'b1)
            fail($sformatf("MBIST_STATUS reads %h after the start, not running", status));
        core_cycles(bist_cycles + BIST_MARGIN);
        status_reads = 0;
        do begin
            reg_transfer(1'b0, MBIST_STATUS, 32'h0, status);
            status_reads++;
        end while (status[31] !== 1'b0 && status_reads < STATUS_READS);
        $display("MBIST_STATUS %h after %0d core cycles and %0d reads", status,
                 bist_cycles + BIST_MARGIN, status_reads);
        if (!known(status, 32))
            fail($sformatf("MBIST_STATUS holds unknown bits: %b", status));
        else if (status[31] !== 1'b0 || status[30] !== 1'b1)
            fail("no BIST run completed");
        for (int index = 0; index < 18; index++)
            if (status[index] !== 1'b0)
                fail($sformatf("macro %s (bit %0d)", macro_name(index), index));
`ifdef BIST_PORTS
        sampling = 0;
        check_ports(bist_cycles);
`else
        fail("the bench was built without BIST_PORTS");
`endif
    endtask

    // ---------------------------------------------------------------- runs
    string check;
    string title;

    initial begin
        if (!$value$plusargs("check=%s", check))
            check = "reset";
        title = check == "bist" ? "mbist" : "reset outputs";
        apply_resets();
        case (check)
            "reset": begin
                check_outputs(300, 200);
                check_id();
            end
            "bist":  run_bist();
            default: fail($sformatf("no check named %s", check));
        endcase
        if (failures != 0) begin
            $error("%s: %0d failures", title, failures);
            $display("%s: FAIL (%0d)", title, failures);
        end
        else begin
            $display("%s: PASS", title);
        end
        $finish;
    end

endmodule
