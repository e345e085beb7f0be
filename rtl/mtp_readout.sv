// ============================================================================
// mtp_readout.sv   readout buffer control, accept handling and BIST collar
// ============================================================================

module mtp_readout
    import mtp_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,

    // Trigger output stream
    input  logic         write_valid,
    input  logic [127:0] write_data,
    input  logic [11:0]  trig_bcid,

    // Accepts
    input  logic         accept,
    input  logic [8:0]   accept_latency,
    output logic         accept_lost,

    // BIST operation from the controller
    input  logic         bist_en,
    input  logic [1:0]   bist_op,
    input  logic [8:0]   bist_addr,
    input  logic [1:0]   bist_bg,
    output logic [1:0]   bist_fail,

    // Buffer pins, both buffers
    output logic         mem_men,
    output logic         mem_wen,
    output logic         mem_ren,
    output logic [8:0]   mem_addr,
    output logic [127:0] mem_din,
    input  logic [127:0] mem_dout,
    output logic         mem_bist_en,
    output logic         mem_bist_men,
    output logic         mem_bist_wen,
    output logic         mem_bist_ren,
    output logic [8:0]   mem_bist_addr,
    output logic [63:0]  mem_bist_din,

    // Readout port
    output logic [127:0] ro_data,
    output logic         ro_valid,
    output logic [11:0]  ro_bcid
);

    logic         bist_active;
    logic         write;
    logic         wrote_last;
    logic         read_slot;
    logic         pending;
    logic         serve;
    logic         entry_filled;
    logic         read;
    logic [8:0]   write_pointer;
    logic [8:0]   read_pointer;
    logic [9:0]   fill_count;
    logic         served;
    logic         read_issued;
    logic [12:0]  bcid_difference;
    logic         ro_filled;
    logic [127:0] read_word;
    logic         read_word_load;
    logic         read_word_clk;
    logic         collar_en;
    logic [1:0]   collar_op;
    logic [8:0]   collar_addr;
    logic [1:0]   collar_bg;
    logic         check_read1;
    logic         check_read2;
    logic [1:0]   check_bg1;
    logic [1:0]   check_bg2;
    logic [63:0]  check_word;

    // Buffer ownership
    // The functional port stays idle from the controller's enable to the
    // collar's, so neither side of the changeover touches the buffers.
    assign bist_active = bist_en || collar_en;

    // Write and read slots
    // Writes follow the trigger output schedule, which keeps running during
    // BIST with empty crossings; only the buffer access is suppressed.
    assign write        = write_valid && !bist_active;
    assign read_slot    = wrote_last && !write_valid;
    assign serve        = pending && read_slot;
    assign read_pointer = write_pointer + ~accept_latency;
    assign entry_filled = ({1'b0, accept_latency} < fill_count) && !bist_active;
    assign read         = serve && entry_filled;
    assign accept_lost  = accept && pending && !read_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wrote_last <= 1'b0;
            pending    <= 1'b0;
        end else begin
            wrote_last <= write_valid;
            pending    <= accept || (pending && !read_slot);
        end
    end

    // Write pointer and fill count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
        end else if (write) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_active) begin
            fill_count <= 10'd0;
        end else if (write && !fill_count[9]) begin
            fill_count <= fill_count + 10'd1;
        end
    end

    // Functional port
    // Enables are held low in scan test.
    assign mem_men  = !test_mode && (write || read);
    assign mem_wen  = write;
    assign mem_ren  = read;
    assign mem_addr = write ? write_pointer : read_pointer;
    assign mem_din  = write_data;

    // Read slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            served      <= 1'b0;
            read_issued <= 1'b0;
        end else begin
            served      <= serve;
            read_issued <= read;
        end
    end

    always_ff @(posedge clk) begin
        bcid_difference <= {1'b0, trig_bcid} - {4'd0, accept_latency};
    end

    // Read register
    // It sits straight at the buffer outputs and loads only after a read,
    // functional or BIST, because the buffers' clock-to-output leaves no
    // time for a select in front of it.
    assign read_word_load = read_issued || check_read1;

    mtp_clock_gate u_read_word_gate (
        .clk         (clk),
        .enable      (read_word_load),
        .test_enable (scan_en),
        .gclk        (read_word_clk)
    );

    always_ff @(posedge read_word_clk) begin
        read_word <= mem_dout;
    end

    // Readout port
    // An unfilled entry is shown as empty slots by masking the read
    // register at the port.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ro_valid  <= 1'b0;
            ro_filled <= 1'b0;
        end else begin
            ro_valid <= served;
            if (served) begin
                ro_filled <= read_issued;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (served) begin
            ro_bcid <= bcid_difference[12] ? bcid_difference[11:0] + 12'(ORBIT) : bcid_difference[11:0];
        end
    end

    assign ro_data = read_word & {128{ro_filled}};

    // BIST collar registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collar_en <= 1'b0;
            collar_op <= BIST_IDLE;
        end else begin
            collar_en <= bist_en;
            collar_op <= bist_en ? bist_op : BIST_IDLE;
        end
    end

    always_ff @(posedge clk) begin
        collar_addr <= bist_addr;
        collar_bg   <= bist_bg;
    end

    // BIST port
    assign mem_bist_en   = collar_en;
    assign mem_bist_men  = !test_mode && ((collar_op == BIST_WRITE) || (collar_op == BIST_READ));
    assign mem_bist_wen  = (collar_op == BIST_WRITE);
    assign mem_bist_ren  = (collar_op == BIST_READ);
    assign mem_bist_addr = collar_addr;
    assign mem_bist_din  = {32{collar_bg}};

    // Comparison
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_read1 <= 1'b0;
            check_read2 <= 1'b0;
        end else begin
            check_read1 <= (collar_op == BIST_READ);
            check_read2 <= check_read1;
        end
    end

    always_ff @(posedge clk) begin
        check_bg1 <= collar_bg;
        check_bg2 <= check_bg1;
    end

    assign check_word = {32{check_bg2}};

    // Fail flags
    always_ff @(posedge clk) begin
        if (!rst_n || (collar_op == BIST_CLEAR)) begin
            bist_fail <= 2'b00;
        end else if (check_read2) begin
            bist_fail[0] <= bist_fail[0] || (read_word[63:0]   != check_word);
            bist_fail[1] <= bist_fail[1] || (read_word[127:64] != check_word);
        end
    end

    // Invariants
    a_read_not_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(read && write));
    a_read_in_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        read |-> read_slot && pending);
    a_fill_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        fill_count <= 10'd512);
    a_one_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(mem_men && mem_bist_en));

endmodule
