// ============================================================================
// rme_tile.v    Correlation tile, two response rows of lanes
// ============================================================================

module rme_tile #(
    parameter LANES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        ctl_hold,
    input  wire [7:0]  op_data,
    input  wire        ctl_mac,
    input  wire        ctl_first,
    input  wire        ctl_load,
    input  wire        ctl_drain,
    input  wire        feed_valid,
    input  wire        feed_row,
    input  wire [63:0] feed_data,
    output reg         res_valid,
    output wire [31:0] res_data
);

    localparam COLUMNS = 16;

    genvar p;
    genvar j;

    generate
        if (LANES != 2 * COLUMNS) begin : g_lanes_check
            $error("rme_tile: only LANES = 32 is built");
        end
    endgenerate

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // T0 input registers
    // ------------------------------------------------------------------------

    // hold_q is clocked on every edge and enables every other array register
    // of the tile, so a hold reaches all of them on the same edge.
    reg  hold_q;
    wire advance;

    always @(posedge clk) begin
        if (!rst_n)
            hold_q <= 1'b1;
        else
            hold_q <= ctl_hold;
    end

    assign advance = ~hold_q;

    // Step control
    reg mac_q;
    reg first_q;
    reg load_q;
    reg drain_q;
    reg feed_valid_q;
    reg feed_row_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            mac_q        <= 1'b0;
            first_q      <= 1'b0;
            load_q       <= 1'b0;
            drain_q      <= 1'b0;
            feed_valid_q <= 1'b0;
            feed_row_q   <= 1'b0;
        end else if (advance) begin
            mac_q        <= ctl_mac;
            first_q      <= ctl_first;
            load_q       <= ctl_load;
            drain_q      <= ctl_drain;
            feed_valid_q <= feed_valid;
            feed_row_q   <= feed_row;
        end
    end

    // Operand and chunk
    wire        input_clk;
    reg  [7:0]  op_q;
    reg  [63:0] feed_data_q;

    rme_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (input_clk)
    );

    always @(posedge input_clk) begin
        op_q        <= op_data;
        feed_data_q <= feed_data;
    end

    // ------------------------------------------------------------------------
    // Step control pipeline, T1 and T2
    // ------------------------------------------------------------------------

    reg mac_t1;
    reg first_t1;
    reg drain_t1;
    reg mac_t2;
    reg drain_t2;

    always @(posedge clk) begin
        if (!rst_n) begin
            mac_t1   <= 1'b0;
            first_t1 <= 1'b0;
            drain_t1 <= 1'b0;
            mac_t2   <= 1'b0;
            drain_t2 <= 1'b0;
        end else if (advance) begin
            mac_t1   <= mac_q;
            first_t1 <= first_q;
            drain_t1 <= drain_q;
            mac_t2   <= mac_t1;
            drain_t2 <= drain_t1;
        end
    end

    // Lane stage enables
    wire operand_enable;
    wire product_enable;
    wire accum_enable;

    assign operand_enable = advance & mac_q;
    assign product_enable = advance & (mac_t1 | drain_t1);
    assign accum_enable   = advance & (mac_t2 | drain_t2);

    // ------------------------------------------------------------------------
    // Response rows
    // ------------------------------------------------------------------------

    // Drain chain, row 0 column 0 at the head and zero at the tail
    wire [32*(LANES+1)-1:0] chain;

    assign chain[32*LANES +: 32] = 32'd0;

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_row
            wire [127:0] lane_bytes;

            rme_slice u_slice (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .advance    (advance),
                .push       (feed_valid_q & (feed_row_q == p)),
                .chunk      (feed_data_q),
                .load       (load_q),
                .mac        (mac_q),
                .lane_bytes (lane_bytes)
            );

            // One lane clock gate per stage and row. The enables are the same
            // in both rows, but the rows stand in bands of their own, and a
            // gate per band keeps every gated clock net inside it.
            wire operand_clk;
            wire product_clk;
            wire accum_clk;

            rme_clock_gate u_operand_gate (
                .clk         (clk),
                .enable      (operand_enable),
                .test_enable (scan_en),
                .gclk        (operand_clk)
            );

            rme_clock_gate u_product_gate (
                .clk         (clk),
                .enable      (product_enable),
                .test_enable (scan_en),
                .gclk        (product_clk)
            );

            rme_clock_gate u_accum_gate (
                .clk         (clk),
                .enable      (accum_enable),
                .test_enable (scan_en),
                .gclk        (accum_clk)
            );

            for (j = 0; j < COLUMNS; j = j + 1) begin : g_column
                rme_lane u_lane (
                    .clk          (clk),
                    .scan_en      (scan_en),
                    .accum_enable (accum_enable),
                    .operand_clk  (operand_clk),
                    .product_clk  (product_clk),
                    .accum_clk    (accum_clk),
                    .operand      (op_q),
                    .search       (lane_bytes[8*j +: 8]),
                    .first        (first_t1),
                    .drain        (drain_t1),
                    .drain_in     (chain[32*(COLUMNS*p+j+1) +: 32]),
                    .accum        (chain[32*(COLUMNS*p+j) +: 32])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    wire       result_clk;
    reg [31:0] res_data_q;

    rme_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (advance & drain_t2),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        res_data_q <= chain[31:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else
            res_valid <= advance & drain_t2;
    end

    assign res_data = res_data_q;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    result_pulse : assert property (
        @(posedge clk) disable iff (!rst_n || shift_window)
        res_valid |-> $past(advance && drain_t2)
    ) else $error("rme_tile: res_valid without a drain edge");
`endif

endmodule
