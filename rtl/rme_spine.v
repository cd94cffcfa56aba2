// ============================================================================
// rme_spine.v  Reset and advance copies, operand, feed and result stages
// ============================================================================

module rme_spine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Reset copies, one register after the synchronizer
    output wire         loader_rst_n,
    output wire         bank_rst_n,
    output wire         sequencer_rst_n,
    output wire         postproc_rst_n,
    output wire [7:0]   tile_rst_n,

    // Advance decision, depth 0
    input  wire         adv0,

    // Depth-3 advance copies for the bank block
    output reg          adv3_ereader,
    output reg  [7:0]   adv3_feeder,

    // Operand stage
    input  wire [7:0]   op,
    input  wire [6:0]   ctl,

    // Rotated feed
    input  wire [511:0] feed_in_data,
    input  wire         feed_in_valid,
    input  wire [7:0]   feed_in_row,

    // Tile inputs, tile t in bits of index t
    output wire [7:0]   tile_hold,
    output wire [63:0]  tile_op,
    output wire [7:0]   tile_mac,
    output wire [7:0]   tile_first,
    output wire [7:0]   tile_load,
    output wire [7:0]   tile_drain,
    output wire [7:0]   tile_feed_valid,
    output wire [7:0]   tile_feed_row,
    output wire [511:0] tile_feed_data,

    // Tile results
    input  wire [7:0]   res_valid,
    input  wire [255:0] res_data,

    // Post-processor input
    output reg          pp_valid,
    output reg  [31:0]  pp_data
);

    genvar t;
    genvar p;
    integer k;

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------

    // The synchronized reset reaches every unit through one register of its
    // own: the loader, the bank block (feeders, exemplar reader, rotation and
    // stage A), the sequencer, the post-processor with the register file
    // beside it, and one per facing tile pair in stage B. All copies load on
    // the same edge, so the whole core enters and leaves reset together.
    // Synthesis must not merge them.
    reg        reset_loader;
    reg        reset_bank;
    reg        reset_sequencer;
    reg        reset_postproc;
    wire [3:0] reset_pair;

    always @(posedge clk) begin
        reset_loader    <= rst_n;
        reset_bank      <= rst_n;
        reset_sequencer <= rst_n;
        reset_postproc  <= rst_n;
    end

    assign loader_rst_n    = reset_loader;
    assign bank_rst_n      = reset_bank;
    assign sequencer_rst_n = reset_sequencer;
    assign postproc_rst_n  = reset_postproc;

    // ------------------------------------------------------------------------
    // Advance copies
    // ------------------------------------------------------------------------

    // Every copy is a register of its own that drives one region of the
    // array. Synthesis must not merge them.
    reg       adv1_bank;
    reg       adv2_bank;
    reg [3:0] adv2_pair;
    reg       adv3_stage_a;
    reg [3:0] adv3_pair;

    always @(posedge clk) begin
        if (!reset_bank) begin
            adv1_bank    <= 1'b0;
            adv2_bank    <= 1'b0;
            adv3_stage_a <= 1'b0;
            adv3_ereader <= 1'b0;
            adv3_feeder  <= 8'd0;
        end else begin
            adv1_bank    <= adv0;
            adv2_bank    <= adv1_bank;
            adv3_stage_a <= adv2_bank;
            adv3_ereader <= adv2_bank;
            adv3_feeder  <= {8{adv2_bank}};
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (!reset_pair[k]) begin
                adv2_pair[k] <= 1'b0;
                adv3_pair[k] <= 1'b0;
            end else begin
                adv2_pair[k] <= adv1_bank;
                adv3_pair[k] <= adv2_pair[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operand stage A
    // ------------------------------------------------------------------------

    reg [7:0] op_a;
    reg [6:0] ctl_a;

    always @(posedge clk) begin
        if (adv3_stage_a)
            op_a <= op;
    end

    always @(posedge clk) begin
        if (!reset_bank)
            ctl_a <= 7'd0;
        else if (adv3_stage_a)
            ctl_a <= ctl;
    end

    // Control word {mac, first, load, drain, drain tile}
    wire       mac_a   = ctl_a[6];
    wire       first_a = ctl_a[5];
    wire       load_a  = ctl_a[4];
    wire       drain_a = ctl_a[3];
    wire [2:0] tile_a  = ctl_a[2:0];

    // ------------------------------------------------------------------------
    // Operand stage B, one per facing tile pair (t, t + 4)
    // ------------------------------------------------------------------------

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pair
            reg       reset_b;
            reg [7:0] op_b;
            reg       mac_b;
            reg       first_b;
            reg       load_b;
            reg       drain_north_b;
            reg       drain_south_b;

            always @(posedge clk) begin
                reset_b <= rst_n;
            end

            assign reset_pair[p]     = reset_b;
            assign tile_rst_n[p]     = reset_b;
            assign tile_rst_n[p + 4] = reset_b;

            always @(posedge clk) begin
                if (adv3_pair[p])
                    op_b <= op_a;
            end

            always @(posedge clk) begin
                if (!reset_b) begin
                    mac_b         <= 1'b0;
                    first_b       <= 1'b0;
                    load_b        <= 1'b0;
                    drain_north_b <= 1'b0;
                    drain_south_b <= 1'b0;
                end else if (adv3_pair[p]) begin
                    mac_b         <= mac_a;
                    first_b       <= first_a;
                    load_b        <= load_a;
                    drain_north_b <= drain_a & (tile_a == p);
                    drain_south_b <= drain_a & (tile_a == p + 4);
                end
            end

            assign tile_hold[p]             = ~adv2_pair[p];
            assign tile_hold[p + 4]         = ~adv2_pair[p];
            assign tile_op[8 * p +: 8]       = op_b;
            assign tile_op[8 * (p + 4) +: 8] = op_b;
            assign tile_mac[p]              = mac_b;
            assign tile_mac[p + 4]          = mac_b;
            assign tile_first[p]            = first_b;
            assign tile_first[p + 4]        = first_b;
            assign tile_load[p]             = load_b;
            assign tile_load[p + 4]         = load_b;
            assign tile_drain[p]            = drain_north_b;
            assign tile_drain[p + 4]        = drain_south_b;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Feed stage, one per tile
    // ------------------------------------------------------------------------

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_feed
            wire        enable = adv3_pair[t % 4];
            wire        feed_clk;
            reg  [63:0] data_q;
            reg         valid_q;
            reg         row_q;

            // The chunk and row only matter with valid, so the bus to the
            // tiles keeps its last chunk through an empty frame step.
            rme_clock_gate u_feed_gate (
                .clk         (clk),
                .enable      (enable & feed_in_valid),
                .test_enable (scan_en),
                .gclk        (feed_clk)
            );

            always @(posedge feed_clk) begin
                data_q <= feed_in_data[64 * t +: 64];
                row_q  <= feed_in_row[t];
            end

            always @(posedge clk) begin
                if (!reset_pair[t % 4])
                    valid_q <= 1'b0;
                else if (enable)
                    valid_q <= feed_in_valid;
            end

            assign tile_feed_data[64 * t +: 64] = data_q;
            assign tile_feed_valid[t]           = valid_q;
            assign tile_feed_row[t]             = row_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result stage, one per tile
    // ------------------------------------------------------------------------

    // res_valid is a one-cycle pulse, so this stage is clocked every cycle
    // and never takes the hold.
    wire [7:0]  result_valid;
    wire [31:0] result_term [0:7];

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_result
            wire        result_clk;
            reg  [31:0] data_q;
            reg         valid_q;

            rme_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (res_valid[t]),
                .test_enable (scan_en),
                .gclk        (result_clk)
            );

            always @(posedge result_clk) begin
                data_q <= res_data[32 * t +: 32];
            end

            always @(posedge clk) begin
                if (!reset_pair[t % 4])
                    valid_q <= 1'b0;
                else
                    valid_q <= res_valid[t];
            end

            assign result_valid[t] = valid_q;
            assign result_term[t]  = {32{valid_q}} & data_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result merge
    // ------------------------------------------------------------------------

    // Tiles drain in turn, so at most one result is valid in a cycle.
    always @(posedge clk) begin
        if (!reset_postproc)
            pp_valid <= 1'b0;
        else
            pp_valid <= |result_valid;
    end

    always @(posedge clk) begin
        pp_data <= result_term[0] | result_term[1] | result_term[2] | result_term[3]
                 | result_term[4] | result_term[5] | result_term[6] | result_term[7];
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(reset_bank), .scan_en(scan_en), .window(shift_window));

    // Every reset copy holds the same value, unknown ones included.
    wire [7:0] reset_copies = {reset_pair, reset_loader, reset_bank, reset_sequencer, reset_postproc};

    a_reset_copies: assert property (@(posedge clk) disable iff (shift_window) reset_copies === {8{reset_bank}});

    // Every depth-3 copy equals the decision delayed by three edges, so each
    // lane holds on the fourth edge after the decision.
    wire [13:0] depth3_copies = {adv3_pair, adv3_feeder, adv3_ereader, adv3_stage_a};

    a_depth3: assert property (@(posedge clk) disable iff (reset_bank !== 1'b1 || shift_window)
        $past(reset_bank, 3) |-> (depth3_copies == {14{$past(adv0, 3)}}));

    // The tiles take the hold from the depth-2 copies.
    a_tile_hold: assert property (@(posedge clk) disable iff (reset_bank !== 1'b1 || shift_window)
        $past(reset_bank, 2) |-> (tile_hold == {8{~$past(adv0, 2)}}));

    // At most one tile drains at a time.
    a_one_result: assert property (@(posedge clk) disable iff (reset_bank !== 1'b1 || shift_window) $onehot0(result_valid));
`endif

endmodule
