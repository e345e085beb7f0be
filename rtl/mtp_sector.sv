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

    localparam int PAYLOAD_W = 25;

    logic                      reset_local;
    logic                      rst_n;

    logic [1:0][71:0]          lane_data;
    logic [1:0]                lane_valid;
    logic                      crossing_start;
    logic [4:0]                stamp;
    logic [1:0]                entry_tag;
    logic [4:0]                entry_last_grant;

    logic [83:0]               eta_thr;
    logic [127:0]              tile_scale;

    logic [1:0]                address_valid;
    logic [1:0][1:0]           address_bank;
    logic [1:0][8:0]           address_word;
    logic [1:0][7:0]           address_fx;
    logic [1:0][7:0]           address_fy;
    logic [1:0]                address_charge;
    logic [1:0][5:0]           address_qsum;

    logic [1:0]                head_valid;
    logic [1:0][1:0]           head_bank;
    logic [1:0][8:0]           head_word;
    logic [1:0][PAYLOAD_W-1:0] head_payload;
    logic [1:0][4:0]           head_stamp;
    logic [1:0][2:0]           head_tile;
    logic [1:0][1:0]           stale_count;
    logic [1:0]                full_event;
    logic [1:0]                grant;

    logic                      table_valid;
    logic                      table_write;
    logic [1:0]                table_bank;
    logic [8:0]                table_word;
    logic                      table_half;
    logic [31:0]               table_data;
    logic [63:0]               table_din;
    logic [63:0]               table_mask;

    logic [3:0]                bank_men;
    logic [3:0]                bank_wen;
    logic [3:0]                bank_ren;
    logic [3:0][8:0]           bank_addr;
    logic [3:0][63:0]          bank_dout;
    logic [3:0][63:0]          bank_data;

    logic                      memory_bist_en;
    logic                      memory_men;
    logic                      memory_wen;
    logic                      memory_ren;
    logic [8:0]                memory_addr;
    logic [63:0]               memory_din;

    logic [1:0]                lookup_valid;
    logic [1:0][63:0]          lookup_cell;
    logic [1:0][2:0]           lookup_tile;
    logic [1:0][PAYLOAD_W-1:0] lookup_payload;

    logic [1:0]                result_valid;
    logic [1:0][1:0]           result_tag;
    logic [1:0][31:0]          result_word;

    logic                      close;
    logic [1:0]                close_tag;

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    // The top's reset is registered once more here, so the sector leaves
    // reset one edge after the top. Scan test takes it from the port.
    always_ff @(posedge core_clk) begin
        reset_local <= core_rst_n;
    end

    assign rst_n = test_mode ? core_rst_n : reset_local;

    // Chains are stitched in the layout.
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Link input
    // ------------------------------------------------------------------------

    mtp_link_input u_link_input (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .bist_en          (bist_en),
        .bx_first         (bx_first),
        .cand0_data       (cand0_data),
        .cand0_valid      (cand0_valid),
        .cand1_data       (cand1_data),
        .cand1_valid      (cand1_valid),
        .lane0_data       (lane_data[0]),
        .lane0_valid      (lane_valid[0]),
        .lane1_data       (lane_data[1]),
        .lane1_valid      (lane_valid[1]),
        .crossing_start   (crossing_start),
        .stamp            (stamp),
        .entry_tag        (entry_tag),
        .entry_last_grant (entry_last_grant)
    );

    // ------------------------------------------------------------------------
    // Address generation and lane queues
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < 2; l++) begin : g_lane
        mtp_addr_gen u_addr_gen (
            .clk        (core_clk),
            .rst_n      (rst_n),
            .in_valid   (lane_valid[l]),
            .in_data    (lane_data[l]),
            .eta_thr    (eta_thr),
            .tile_scale (tile_scale),
            .out_valid  (address_valid[l]),
            .out_bank   (address_bank[l]),
            .out_word   (address_word[l]),
            .out_fx     (address_fx[l]),
            .out_fy     (address_fy[l]),
            .out_charge (address_charge[l]),
            .out_qsum   (address_qsum[l]),
            .out_tile   ()
        );

        mtp_lane_queue #(
            .DEPTH     (QUEUE_DEPTH),
            .PAYLOAD_W (PAYLOAD_W)
        ) u_queue (
            .clk             (core_clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .stamp           (stamp),
            .in_valid        (address_valid[l]),
            .in_bank         (address_bank[l]),
            .in_word         (address_word[l]),
            .in_payload      ({entry_tag, address_qsum[l], address_charge[l],
                               address_fy[l], address_fx[l]}),
            .in_last_grant   (entry_last_grant),
            .pop             (grant[l]),
            .head_valid      (head_valid[l]),
            .head_bank       (head_bank[l]),
            .head_word       (head_word[l]),
            .head_payload    (head_payload[l]),
            .head_stamp      (head_stamp[l]),
            .stale_count     (stale_count[l]),
            .full_event      (full_event[l])
        );

        // The bank and the word's top bit make up the tile.
        assign head_tile[l] = {head_bank[l], head_word[l][8]};
    end

    // ------------------------------------------------------------------------
    // Arbiter and address crossbar
    // ------------------------------------------------------------------------

    mtp_arbiter u_arbiter (
        .test_mode   (test_mode),
        .head_valid  (head_valid),
        .head_bank   (head_bank),
        .head_word   (head_word),
        .head_stamp  (head_stamp),
        .table_valid (table_valid),
        .table_write (table_write),
        .table_bank  (table_bank),
        .table_word  (table_word),
        .grant       (grant),
        .bank_men    (bank_men),
        .bank_wen    (bank_wen),
        .bank_ren    (bank_ren),
        .bank_addr   (bank_addr)
    );

    // Table writes carry one half and mask the other.
    assign table_din  = {table_data, table_data};
    assign table_mask = table_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // ------------------------------------------------------------------------
    // Banks and read registers
    // ------------------------------------------------------------------------

    mtp_sram_512x64 u_bank0 (
        .clk       (core_clk),
        .men       (bank_men[0]),
        .wen       (bank_wen[0]),
        .ren       (bank_ren[0]),
        .addr      (bank_addr[0]),
        .din       (table_din),
        .bm        (table_mask),
        .dout      (bank_dout[0]),
        .bist_en   (memory_bist_en),
        .bist_men  (memory_men),
        .bist_wen  (memory_wen),
        .bist_ren  (memory_ren),
        .bist_addr (memory_addr),
        .bist_din  (memory_din),
        .bist_bm   ({64{1'b1}})
    );

    mtp_sram_512x64 u_bank1 (
        .clk       (core_clk),
        .men       (bank_men[1]),
        .wen       (bank_wen[1]),
        .ren       (bank_ren[1]),
        .addr      (bank_addr[1]),
        .din       (table_din),
        .bm        (table_mask),
        .dout      (bank_dout[1]),
        .bist_en   (memory_bist_en),
        .bist_men  (memory_men),
        .bist_wen  (memory_wen),
        .bist_ren  (memory_ren),
        .bist_addr (memory_addr),
        .bist_din  (memory_din),
        .bist_bm   ({64{1'b1}})
    );

    mtp_sram_512x64 u_bank2 (
        .clk       (core_clk),
        .men       (bank_men[2]),
        .wen       (bank_wen[2]),
        .ren       (bank_ren[2]),
        .addr      (bank_addr[2]),
        .din       (table_din),
        .bm        (table_mask),
        .dout      (bank_dout[2]),
        .bist_en   (memory_bist_en),
        .bist_men  (memory_men),
        .bist_wen  (memory_wen),
        .bist_ren  (memory_ren),
        .bist_addr (memory_addr),
        .bist_din  (memory_din),
        .bist_bm   ({64{1'b1}})
    );

    mtp_sram_512x64 u_bank3 (
        .clk       (core_clk),
        .men       (bank_men[3]),
        .wen       (bank_wen[3]),
        .ren       (bank_ren[3]),
        .addr      (bank_addr[3]),
        .din       (table_din),
        .bm        (table_mask),
        .dout      (bank_dout[3]),
        .bist_en   (memory_bist_en),
        .bist_men  (memory_men),
        .bist_wen  (memory_wen),
        .bist_ren  (memory_ren),
        .bist_addr (memory_addr),
        .bist_din  (memory_din),
        .bist_bm   ({64{1'b1}})
    );

    // Nothing may sit between a bank's output pins and its read register:
    // the clock-to-output leaves no time for it.
    always_ff @(posedge core_clk) begin
        bank_data <= bank_dout;
    end

    // ------------------------------------------------------------------------
    // Read crossbar
    // ------------------------------------------------------------------------

    mtp_read_crossbar #(
        .PAYLOAD_W (PAYLOAD_W)
    ) u_read_crossbar (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .grant         (grant),
        .grant_tile    (head_tile),
        .grant_payload (head_payload),
        .bank_data     (bank_data),
        .lane_valid    (lookup_valid),
        .lane_cell     (lookup_cell),
        .lane_tile     (lookup_tile),
        .lane_payload  (lookup_payload)
    );

    // ------------------------------------------------------------------------
    // Interpolators
    // ------------------------------------------------------------------------

    mtp_interp #(
        .LINK (1'b0)
    ) u_interp0 (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (lookup_valid[0]),
        .in_cell   (lookup_cell[0]),
        .in_fx     (lookup_payload[0][7:0]),
        .in_fy     (lookup_payload[0][15:8]),
        .in_charge (lookup_payload[0][16]),
        .in_qsum   (lookup_payload[0][22:17]),
        .in_tile   (lookup_tile[0]),
        .in_tag    (lookup_payload[0][24:23]),
        .out_valid (result_valid[0]),
        .out_tag   (result_tag[0]),
        .out_word  (result_word[0])
    );

    mtp_interp #(
        .LINK (1'b1)
    ) u_interp1 (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (lookup_valid[1]),
        .in_cell   (lookup_cell[1]),
        .in_fx     (lookup_payload[1][7:0]),
        .in_fy     (lookup_payload[1][15:8]),
        .in_charge (lookup_payload[1][16]),
        .in_qsum   (lookup_payload[1][22:17]),
        .in_tile   (lookup_tile[1]),
        .in_tag    (lookup_payload[1][24:23]),
        .out_valid (result_valid[1]),
        .out_tag   (result_tag[1]),
        .out_word  (result_word[1])
    );

    // ------------------------------------------------------------------------
    // Crossing close and sorter
    // ------------------------------------------------------------------------

    mtp_crossing_close u_crossing_close (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .crossing_start (crossing_start),
        .close          (close),
        .close_tag      (close_tag)
    );

    mtp_sorter u_sorter (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .ins0_valid (result_valid[0]),
        .ins0_tag   (result_tag[0]),
        .ins0_word  (result_word[0]),
        .ins1_valid (result_valid[1]),
        .ins1_tag   (result_tag[1]),
        .ins1_word  (result_word[1]),
        .close      (close),
        .close_tag  (close_tag),
        .res_valid  (res_valid),
        .res_word0  (res_word0),
        .res_word1  (res_word1)
    );

    // ------------------------------------------------------------------------
    // Control port
    // ------------------------------------------------------------------------

    mtp_control_port u_control_port (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .bist_en     (bist_en),
        .ctl_req     (ctl_req),
        .ctl_we      (ctl_we),
        .ctl_addr    (ctl_addr),
        .ctl_wdata   (ctl_wdata),
        .ctl_ack     (ctl_ack),
        .ctl_rdata   (ctl_rdata),
        .table_valid (table_valid),
        .table_write (table_write),
        .table_bank  (table_bank),
        .table_word  (table_word),
        .table_half  (table_half),
        .table_data  (table_data),
        .bank_data   (bank_data),
        .eta_thr     (eta_thr),
        .tile_scale  (tile_scale),
        .stale_count (stale_count),
        .full_event  (full_event),
        .stat_stale  (stat_stale),
        .stat_full   (stat_full)
    );

    // ------------------------------------------------------------------------
    // BIST collar
    // ------------------------------------------------------------------------

    mtp_bist_collar u_bist_collar (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .bist_en        (bist_en),
        .bist_op        (bist_op),
        .bist_addr      (bist_addr),
        .bist_bg        (bist_bg),
        .bist_fail      (bist_fail),
        .bank_data      (bank_data),
        .memory_bist_en (memory_bist_en),
        .memory_men     (memory_men),
        .memory_wen     (memory_wen),
        .memory_ren     (memory_ren),
        .memory_addr    (memory_addr),
        .memory_din     (memory_din)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 4; b++) begin : g_bank_check
        logic [2:0] users;

        assign users = {table_valid && table_bank == 2'(b),
                        grant[1] && head_bank[1] == 2'(b),
                        grant[0] && head_bank[0] == 2'(b)};

        one_grant_per_bank : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
            $onehot0(users));
    end

    for (genvar l = 0; l < 2; l++) begin : g_close_check
        no_insert_at_close : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
            !(close && result_valid[l] && result_tag[l] == close_tag));
    end

endmodule
