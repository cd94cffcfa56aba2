// ============================================================================
// rme_top.v  Winkle-RME top level
// ============================================================================

module rme_top (
    input  wire         clk,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         preset_n,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out,

    // Feature stream
    input  wire         s_feat_tvalid,
    output wire         s_feat_tready,
    input  wire [255:0] s_feat_tdata,
    input  wire [8:0]   s_feat_tuser,
    input  wire         s_feat_tlast,

    // Result stream
    output wire         m_res_tvalid,
    input  wire         m_res_tready,
    output wire [63:0]  m_res_tdata,

    // APB4
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The synchronized reset drives only the reset copies in the spine. Every
    // core register resets from the copy of its own unit.
    wire       core_rst_n;
    wire       loader_rst_n;
    wire       bank_rst_n;
    wire       sequencer_rst_n;
    wire       postproc_rst_n;
    wire [7:0] tile_rst_n;

    rme_sync u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // Loader and sequencer
    wire         hold_request;
    wire [7:0]   search_write;
    wire         exemplar_write;
    wire [7:0]   write_addr;
    wire [255:0] write_data;
    wire [2:0]   map_tail;
    wire [2:0]   map_head;
    wire [15:0]  map_ebase;
    wire [63:0]  map_sbase;
    wire [7:0]   map_pos;
    wire [27:0]  map_track;
    wire [3:0]   map_flag;
    wire [2:0]   pos_map;
    wire [10:0]  pos_beats;
    wire         loader_busy;
    wire         stream_error;
    wire [23:0]  search_release;
    wire [3:0]   exemplar_release;

    // Step descriptor
    wire         adv0;
    wire         search_read0;
    wire         exemplar_read0;
    wire         search_read1;
    wire [6:0]   search_word1;
    wire [15:0]  search_slot1;
    wire [1:0]   feed_chunk1;
    wire         feed_valid1;
    wire         feed_half1;
    wire [2:0]   feed_phase1;
    wire         exemplar_read1;
    wire [7:0]   exemplar_addr1;
    wire [4:0]   exemplar_byte1;
    wire [6:0]   ctl1;

    // Bank block
    wire         adv3_ereader;
    wire [7:0]   adv3_feeder;
    wire         ebank_ce;
    wire         ebank_we;
    wire [7:0]   ebank_addr;
    wire [255:0] ebank_rd;
    wire         ebank_ram_ce;
    wire         ebank_ram_we;
    wire [255:0] ebank_ram_rd;
    wire [7:0]   sbank_ce;
    wire [7:0]   sbank_we;
    wire [63:0]  sbank_addr;
    wire [2047:0] sbank_rd;
    wire [511:0] feeder_chunk;
    wire [7:0]   op;
    wire [6:0]   ctl;

    // Rotated feed
    wire [511:0] rotate_data;
    wire         rotate_valid;
    wire [7:0]   rotate_row;

    // Tiles
    wire [7:0]   tile_hold;
    wire [63:0]  tile_op;
    wire [7:0]   tile_mac;
    wire [7:0]   tile_first;
    wire [7:0]   tile_load;
    wire [7:0]   tile_drain;
    wire [7:0]   tile_feed_valid;
    wire [7:0]   tile_feed_row;
    wire [511:0] tile_feed_data;
    wire [7:0]   tile_res_valid;
    wire [255:0] tile_res_data;
    wire [15:0]  tile_scan_out;

    // Post-processor and registers
    wire         pp_valid;
    wire [31:0]  pp_data;
    wire         pp_first;
    wire [1:0]   pp_pos;
    wire [6:0]   pp_track;
    wire         pp_error;
    wire         pp_ready;
    wire         pp_room;
    wire         rec_fire;
    wire         rec_error;
    wire         busy;
    wire         held;
    wire [15:0]  map_period;
    wire [15:0]  map_count;
    wire         pause;
    wire         irq_level;
    wire [255:0] cfg_window;
    wire [15:0]  cfg_influence;
    wire [15:0]  cfg_penalty;
    wire         bus_req;
    wire         bus_write;
    wire [11:0]  bus_addr;
    wire [31:0]  bus_wdata;
    wire [3:0]   bus_strb;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         bus_slverr;
    wire         core_reset_status;

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------

    rme_loader u_loader (
        .clk              (clk),
        .rst_n            (loader_rst_n),
        .scan_en          (scan_en),
        .s_valid          (s_feat_tvalid),
        .s_data           (s_feat_tdata),
        .s_user           (s_feat_tuser),
        .s_last           (s_feat_tlast),
        .s_ready          (s_feat_tready),
        .search_read0     (search_read0),
        .exemplar_read0   (exemplar_read0),
        .search_release   (search_release),
        .exemplar_release (exemplar_release),
        .hold_request     (hold_request),
        .search_write     (search_write),
        .exemplar_write   (exemplar_write),
        .write_addr       (write_addr),
        .write_data       (write_data),
        .map_tail         (map_tail),
        .map_head         (map_head),
        .map_ebase        (map_ebase),
        .map_sbase        (map_sbase),
        .map_pos          (map_pos),
        .map_track        (map_track),
        .map_flag         (map_flag),
        .pos_map          (pos_map),
        .pos_beats        (pos_beats),
        .busy             (loader_busy),
        .stream_error     (stream_error)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    rme_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (sequencer_rst_n),
        .scan_en          (scan_en),
        .pause            (pause),
        .hold_request     (hold_request),
        .pp_ready         (pp_ready),
        .pp_room          (pp_room),
        .map_tail         (map_tail),
        .map_head         (map_head),
        .map_ebase        (map_ebase),
        .map_sbase        (map_sbase),
        .map_pos          (map_pos),
        .map_track        (map_track),
        .map_flag         (map_flag),
        .pos_map          (pos_map),
        .pos_beats        (pos_beats),
        .loader_busy      (loader_busy),
        .search_release   (search_release),
        .exemplar_release (exemplar_release),
        .adv0             (adv0),
        .search_read0     (search_read0),
        .exemplar_read0   (exemplar_read0),
        .search_read1     (search_read1),
        .search_word1     (search_word1),
        .search_slot1     (search_slot1),
        .feed_chunk1      (feed_chunk1),
        .feed_valid1      (feed_valid1),
        .feed_half1       (feed_half1),
        .feed_phase1      (feed_phase1),
        .exemplar_read1   (exemplar_read1),
        .exemplar_addr1   (exemplar_addr1),
        .exemplar_byte1   (exemplar_byte1),
        .ctl1             (ctl1),
        .pp_valid         (pp_valid),
        .pp_first         (pp_first),
        .pp_pos           (pp_pos),
        .pp_track         (pp_track),
        .pp_error         (pp_error),
        .busy             (busy),
        .held             (held),
        .map_period       (map_period),
        .map_count        (map_count)
    );

    // ------------------------------------------------------------------------
    // Bank write data
    // ------------------------------------------------------------------------

    // The loader's head word is registered beside the bank block on the
    // grant edge, the edge on which the port registers take the write. The
    // SRAMs still sample word, address and enables one cycle later, and the
    // wire from the loader ends at this register instead of the SRAM pins.
    wire         write_grant;
    wire         write_clk;
    reg  [255:0] write_word;

    assign write_grant = exemplar_write | (|search_write);

    rme_clock_gate u_cg_write (
        .clk         (clk),
        .enable      (write_grant),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk) begin
        write_word <= write_data;
    end

    // ------------------------------------------------------------------------
    // Exemplar bank
    // ------------------------------------------------------------------------

    rme_ereader u_ereader (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_ereader),
        .read1    (exemplar_read1),
        .addr1    (exemplar_addr1),
        .byte1    (exemplar_byte1),
        .ctl1     (ctl1),
        .wr_en    (exemplar_write),
        .wr_addr  (write_addr),
        .port_ce  (ebank_ce),
        .port_we  (ebank_we),
        .port_rd  (ebank_rd),
        .ram_ce   (ebank_ram_ce),
        .ram_we   (ebank_ram_we),
        .ram_addr (ebank_addr),
        .ram_rd   (ebank_ram_rd),
        .op_q     (op),
        .ctl_q    (ctl)
    );

    rme_sram u_ebank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ebank_ram_ce),
        .we_in   (ebank_ram_we),
        .addr_in (ebank_addr),
        .wd_in   (write_word),
        .rd_out  (ebank_ram_rd)
    );

`ifndef SYNTHESIS
    // Scan shift
    // In shift the test enable opens the gates of the word register and the
    // SRAM, so the word register loads the read data on every edge while the
    // tag stays valid. The hit flag below is registered, and the cycles
    // between the shift and the reset still run on that state, so the checks
    // of this level are off from the first shift edge until the core reset
    // has acted.
    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(bank_rst_n), .scan_en(scan_en), .window(shift_window));

    // Exemplar word check
    // A hit must give the word that the bank holds at its address. The copy
    // follows the bank's writes, and words never written are not compared.
    reg [255:0] ebank_copy [0:255];
    reg [255:0] ebank_written = 256'd0;
    reg [7:0]   ebank_hit_addr;
    reg         ebank_hit = 1'b0;

    always @(posedge clk) begin
        if (ebank_ram_ce === 1'b1 && ebank_ram_we === 1'b1) begin
            ebank_copy[ebank_addr]    <= write_word;
            ebank_written[ebank_addr] <= 1'b1;
        end
        ebank_hit      <= ebank_ce === 1'b1 && ebank_we === 1'b0 && ebank_ram_ce === 1'b0;
        ebank_hit_addr <= ebank_addr;
    end

    a_hit_data : assert property (
        @(posedge clk) disable iff (bank_rst_n !== 1'b1 || shift_window)
        (ebank_hit && ebank_written[ebank_hit_addr]) |-> ebank_rd === ebank_copy[ebank_hit_addr]
    ) else $error("rme_top: exemplar word register differs from the bank");
`endif

    // ------------------------------------------------------------------------
    // Search banks and feeders
    // ------------------------------------------------------------------------

    rme_feeder u_feeder0 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[0]),
        .read1    (search_read1),
        .slot1    (search_slot1[1:0]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[0]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[0]),
        .ram_we   (sbank_we[0]),
        .ram_addr (sbank_addr[7:0]),
        .ram_rd   (sbank_rd[255:0]),
        .chunk    (feeder_chunk[63:0])
    );

    rme_sram u_sbank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[0]),
        .we_in   (sbank_we[0]),
        .addr_in (sbank_addr[7:0]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[255:0])
    );

    rme_feeder u_feeder1 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[1]),
        .read1    (search_read1),
        .slot1    (search_slot1[3:2]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[1]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[1]),
        .ram_we   (sbank_we[1]),
        .ram_addr (sbank_addr[15:8]),
        .ram_rd   (sbank_rd[511:256]),
        .chunk    (feeder_chunk[127:64])
    );

    rme_sram u_sbank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[1]),
        .we_in   (sbank_we[1]),
        .addr_in (sbank_addr[15:8]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[511:256])
    );

    rme_feeder u_feeder2 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[2]),
        .read1    (search_read1),
        .slot1    (search_slot1[5:4]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[2]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[2]),
        .ram_we   (sbank_we[2]),
        .ram_addr (sbank_addr[23:16]),
        .ram_rd   (sbank_rd[767:512]),
        .chunk    (feeder_chunk[191:128])
    );

    rme_sram u_sbank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[2]),
        .we_in   (sbank_we[2]),
        .addr_in (sbank_addr[23:16]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[767:512])
    );

    rme_feeder u_feeder3 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[3]),
        .read1    (search_read1),
        .slot1    (search_slot1[7:6]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[3]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[3]),
        .ram_we   (sbank_we[3]),
        .ram_addr (sbank_addr[31:24]),
        .ram_rd   (sbank_rd[1023:768]),
        .chunk    (feeder_chunk[255:192])
    );

    rme_sram u_sbank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[3]),
        .we_in   (sbank_we[3]),
        .addr_in (sbank_addr[31:24]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[1023:768])
    );

    rme_feeder u_feeder4 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[4]),
        .read1    (search_read1),
        .slot1    (search_slot1[9:8]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[4]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[4]),
        .ram_we   (sbank_we[4]),
        .ram_addr (sbank_addr[39:32]),
        .ram_rd   (sbank_rd[1279:1024]),
        .chunk    (feeder_chunk[319:256])
    );

    rme_sram u_sbank4 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[4]),
        .we_in   (sbank_we[4]),
        .addr_in (sbank_addr[39:32]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[1279:1024])
    );

    rme_feeder u_feeder5 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[5]),
        .read1    (search_read1),
        .slot1    (search_slot1[11:10]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[5]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[5]),
        .ram_we   (sbank_we[5]),
        .ram_addr (sbank_addr[47:40]),
        .ram_rd   (sbank_rd[1535:1280]),
        .chunk    (feeder_chunk[383:320])
    );

    rme_sram u_sbank5 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[5]),
        .we_in   (sbank_we[5]),
        .addr_in (sbank_addr[47:40]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[1535:1280])
    );

    rme_feeder u_feeder6 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[6]),
        .read1    (search_read1),
        .slot1    (search_slot1[13:12]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[6]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[6]),
        .ram_we   (sbank_we[6]),
        .ram_addr (sbank_addr[55:48]),
        .ram_rd   (sbank_rd[1791:1536]),
        .chunk    (feeder_chunk[447:384])
    );

    rme_sram u_sbank6 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[6]),
        .we_in   (sbank_we[6]),
        .addr_in (sbank_addr[55:48]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[1791:1536])
    );

    rme_feeder u_feeder7 (
        .clk      (clk),
        .rst_n    (bank_rst_n),
        .scan_en  (scan_en),
        .adv3     (adv3_feeder[7]),
        .read1    (search_read1),
        .slot1    (search_slot1[15:14]),
        .word1    (search_word1),
        .chunk1   (feed_chunk1),
        .wr_en    (search_write[7]),
        .wr_addr  (write_addr),
        .ram_ce   (sbank_ce[7]),
        .ram_we   (sbank_we[7]),
        .ram_addr (sbank_addr[63:56]),
        .ram_rd   (sbank_rd[2047:1792]),
        .chunk    (feeder_chunk[511:448])
    );

    rme_sram u_sbank7 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (sbank_ce[7]),
        .we_in   (sbank_we[7]),
        .addr_in (sbank_addr[63:56]),
        .wd_in   (write_word),
        .rd_out  (sbank_rd[2047:1792])
    );

    // ------------------------------------------------------------------------
    // Feed rotation
    // ------------------------------------------------------------------------

    rme_rotate u_rotate (
        .clk        (clk),
        .rst_n      (bank_rst_n),
        .scan_en    (scan_en),
        .valid1     (feed_valid1),
        .half1      (feed_half1),
        .phase1     (feed_phase1),
        .chunk      (feeder_chunk),
        .tile_data  (rotate_data),
        .tile_valid (rotate_valid),
        .tile_row   (rotate_row)
    );

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------

    rme_spine u_spine (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .loader_rst_n    (loader_rst_n),
        .bank_rst_n      (bank_rst_n),
        .sequencer_rst_n (sequencer_rst_n),
        .postproc_rst_n  (postproc_rst_n),
        .tile_rst_n      (tile_rst_n),
        .adv0            (adv0),
        .adv3_ereader    (adv3_ereader),
        .adv3_feeder     (adv3_feeder),
        .op              (op),
        .ctl             (ctl),
        .feed_in_data    (rotate_data),
        .feed_in_valid   (rotate_valid),
        .feed_in_row     (rotate_row),
        .tile_hold       (tile_hold),
        .tile_op         (tile_op),
        .tile_mac        (tile_mac),
        .tile_first      (tile_first),
        .tile_load       (tile_load),
        .tile_drain      (tile_drain),
        .tile_feed_valid (tile_feed_valid),
        .tile_feed_row   (tile_feed_row),
        .tile_feed_data  (tile_feed_data),
        .res_valid       (tile_res_valid),
        .res_data        (tile_res_data),
        .pp_valid        (pp_valid),
        .pp_data         (pp_data)
    );

    // ------------------------------------------------------------------------
    // Correlation tiles
    // ------------------------------------------------------------------------

    // Each top scan chain k runs scan_in[k], then the two chains of
    // u_tile<k> in series, to scan_out[k]. Chain 8 is the pclk domain.
    assign scan_out[8] = 1'b0;

    rme_tile u_tile0 (
        .clk        (clk),
        .rst_n      (tile_rst_n[0]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[0], scan_in[0]}),
        .scan_out   (tile_scan_out[1:0]),
        .ctl_hold   (tile_hold[0]),
        .op_data    (tile_op[7:0]),
        .ctl_mac    (tile_mac[0]),
        .ctl_first  (tile_first[0]),
        .ctl_load   (tile_load[0]),
        .ctl_drain  (tile_drain[0]),
        .feed_valid (tile_feed_valid[0]),
        .feed_row   (tile_feed_row[0]),
        .feed_data  (tile_feed_data[63:0]),
        .res_valid  (tile_res_valid[0]),
        .res_data   (tile_res_data[31:0])
    );

    assign scan_out[0] = tile_scan_out[1];

    rme_tile u_tile1 (
        .clk        (clk),
        .rst_n      (tile_rst_n[1]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[2], scan_in[1]}),
        .scan_out   (tile_scan_out[3:2]),
        .ctl_hold   (tile_hold[1]),
        .op_data    (tile_op[15:8]),
        .ctl_mac    (tile_mac[1]),
        .ctl_first  (tile_first[1]),
        .ctl_load   (tile_load[1]),
        .ctl_drain  (tile_drain[1]),
        .feed_valid (tile_feed_valid[1]),
        .feed_row   (tile_feed_row[1]),
        .feed_data  (tile_feed_data[127:64]),
        .res_valid  (tile_res_valid[1]),
        .res_data   (tile_res_data[63:32])
    );

    assign scan_out[1] = tile_scan_out[3];

    rme_tile u_tile2 (
        .clk        (clk),
        .rst_n      (tile_rst_n[2]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[4], scan_in[2]}),
        .scan_out   (tile_scan_out[5:4]),
        .ctl_hold   (tile_hold[2]),
        .op_data    (tile_op[23:16]),
        .ctl_mac    (tile_mac[2]),
        .ctl_first  (tile_first[2]),
        .ctl_load   (tile_load[2]),
        .ctl_drain  (tile_drain[2]),
        .feed_valid (tile_feed_valid[2]),
        .feed_row   (tile_feed_row[2]),
        .feed_data  (tile_feed_data[191:128]),
        .res_valid  (tile_res_valid[2]),
        .res_data   (tile_res_data[95:64])
    );

    assign scan_out[2] = tile_scan_out[5];

    rme_tile u_tile3 (
        .clk        (clk),
        .rst_n      (tile_rst_n[3]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[6], scan_in[3]}),
        .scan_out   (tile_scan_out[7:6]),
        .ctl_hold   (tile_hold[3]),
        .op_data    (tile_op[31:24]),
        .ctl_mac    (tile_mac[3]),
        .ctl_first  (tile_first[3]),
        .ctl_load   (tile_load[3]),
        .ctl_drain  (tile_drain[3]),
        .feed_valid (tile_feed_valid[3]),
        .feed_row   (tile_feed_row[3]),
        .feed_data  (tile_feed_data[255:192]),
        .res_valid  (tile_res_valid[3]),
        .res_data   (tile_res_data[127:96])
    );

    assign scan_out[3] = tile_scan_out[7];

    rme_tile u_tile4 (
        .clk        (clk),
        .rst_n      (tile_rst_n[4]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[8], scan_in[4]}),
        .scan_out   (tile_scan_out[9:8]),
        .ctl_hold   (tile_hold[4]),
        .op_data    (tile_op[39:32]),
        .ctl_mac    (tile_mac[4]),
        .ctl_first  (tile_first[4]),
        .ctl_load   (tile_load[4]),
        .ctl_drain  (tile_drain[4]),
        .feed_valid (tile_feed_valid[4]),
        .feed_row   (tile_feed_row[4]),
        .feed_data  (tile_feed_data[319:256]),
        .res_valid  (tile_res_valid[4]),
        .res_data   (tile_res_data[159:128])
    );

    assign scan_out[4] = tile_scan_out[9];

    rme_tile u_tile5 (
        .clk        (clk),
        .rst_n      (tile_rst_n[5]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[10], scan_in[5]}),
        .scan_out   (tile_scan_out[11:10]),
        .ctl_hold   (tile_hold[5]),
        .op_data    (tile_op[47:40]),
        .ctl_mac    (tile_mac[5]),
        .ctl_first  (tile_first[5]),
        .ctl_load   (tile_load[5]),
        .ctl_drain  (tile_drain[5]),
        .feed_valid (tile_feed_valid[5]),
        .feed_row   (tile_feed_row[5]),
        .feed_data  (tile_feed_data[383:320]),
        .res_valid  (tile_res_valid[5]),
        .res_data   (tile_res_data[191:160])
    );

    assign scan_out[5] = tile_scan_out[11];

    rme_tile u_tile6 (
        .clk        (clk),
        .rst_n      (tile_rst_n[6]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[12], scan_in[6]}),
        .scan_out   (tile_scan_out[13:12]),
        .ctl_hold   (tile_hold[6]),
        .op_data    (tile_op[55:48]),
        .ctl_mac    (tile_mac[6]),
        .ctl_first  (tile_first[6]),
        .ctl_load   (tile_load[6]),
        .ctl_drain  (tile_drain[6]),
        .feed_valid (tile_feed_valid[6]),
        .feed_row   (tile_feed_row[6]),
        .feed_data  (tile_feed_data[447:384]),
        .res_valid  (tile_res_valid[6]),
        .res_data   (tile_res_data[223:192])
    );

    assign scan_out[6] = tile_scan_out[13];

    rme_tile u_tile7 (
        .clk        (clk),
        .rst_n      (tile_rst_n[7]),
        .scan_en    (scan_en),
        .scan_in    ({tile_scan_out[14], scan_in[7]}),
        .scan_out   (tile_scan_out[15:14]),
        .ctl_hold   (tile_hold[7]),
        .op_data    (tile_op[63:56]),
        .ctl_mac    (tile_mac[7]),
        .ctl_first  (tile_first[7]),
        .ctl_load   (tile_load[7]),
        .ctl_drain  (tile_drain[7]),
        .feed_valid (tile_feed_valid[7]),
        .feed_row   (tile_feed_row[7]),
        .feed_data  (tile_feed_data[511:448]),
        .res_valid  (tile_res_valid[7]),
        .res_data   (tile_res_data[255:224])
    );

    assign scan_out[7] = tile_scan_out[15];

    // ------------------------------------------------------------------------
    // Post-processor
    // ------------------------------------------------------------------------

    rme_postproc u_postproc (
        .clk           (clk),
        .rst_n         (postproc_rst_n),
        .scan_en       (scan_en),
        .in_valid      (pp_valid),
        .in_data       (pp_data),
        .in_first      (pp_first),
        .in_pos        (pp_pos),
        .in_track      (pp_track),
        .in_error      (pp_error),
        .cfg_window    (cfg_window),
        .cfg_influence (cfg_influence),
        .cfg_penalty   (cfg_penalty),
        .ready         (pp_ready),
        .room          (pp_room),
        .m_res_tvalid  (m_res_tvalid),
        .m_res_tready  (m_res_tready),
        .m_res_tdata   (m_res_tdata),
        .rec_fire      (rec_fire),
        .rec_error     (rec_error)
    );

    // ------------------------------------------------------------------------
    // Register file and APB bridge
    // ------------------------------------------------------------------------

    rme_regfile u_regfile (
        .clk               (clk),
        .rst_n             (postproc_rst_n),
        .scan_en           (scan_en),
        .bus_req           (bus_req),
        .bus_write         (bus_write),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_strb          (bus_strb),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .bus_slverr        (bus_slverr),
        .preset_n          (preset_n),
        .core_reset_status (core_reset_status),
        .stream_error      (stream_error),
        .busy              (busy),
        .held              (held),
        .map_period        (map_period),
        .map_count         (map_count),
        .rec_fire          (rec_fire),
        .rec_error         (rec_error),
        .pause             (pause),
        .irq_level         (irq_level),
        .cfg_window        (cfg_window),
        .cfg_influence     (cfg_influence),
        .cfg_penalty       (cfg_penalty)
    );

    rme_apb_bridge u_apb_bridge (
        .pclk              (pclk),
        .preset_n          (preset_n),
        .scan_en           (scan_en),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_pstrb         (apb_pstrb),
        .apb_pprot         (apb_pprot),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .irq               (irq),
        .bus_req           (bus_req),
        .bus_write         (bus_write),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_strb          (bus_strb),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .bus_slverr        (bus_slverr),
        .core_reset_status (core_reset_status),
        .irq_level         (irq_level)
    );

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A unit is in reset from the edge at which its reset copy, sampled low,
    // resets its registers. No beat is taken on an edge that resets the
    // loader, since the beat would be lost.
    a_feat_reset: assert property (@(posedge clk) disable iff (shift_window)
        (loader_rst_n === 1'b0) |-> !(s_feat_tvalid && s_feat_tready));

    // No record is offered while the record FIFO holds its reset state. A
    // record taken on the edge that resets the FIFO has already left it.
    a_res_reset: assert property (@(posedge clk) disable iff (shift_window)
        ($past(postproc_rst_n) === 1'b0) |-> !m_res_tvalid);
`endif

endmodule
