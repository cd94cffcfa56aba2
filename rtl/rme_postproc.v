// ============================================================================
// rme_postproc.v  Post-processor: window, peak, scale choice and records
// ============================================================================

module rme_postproc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [31:0]  in_data,
    input  wire         in_first,
    input  wire [1:0]   in_pos,
    input  wire [6:0]   in_track,
    input  wire         in_error,

    input  wire [255:0] cfg_window,
    input  wire [15:0]  cfg_influence,
    input  wire [15:0]  cfg_penalty,

    output wire         ready,
    output wire         room,

    output wire         m_res_tvalid,
    input  wire         m_res_tready,
    output wire [63:0]  m_res_tdata,
    output wire         rec_fire,
    output wire         rec_error
);

    // ------------------------------------------------------------------------
    // Map and target bookkeeping
    // ------------------------------------------------------------------------

    wire map_start;
    wire cfg_load;

    assign map_start = in_valid & in_first;
    assign cfg_load = map_start & (in_pos == 2'd0);

    reg       busy;
    reg [1:0] map_scale;
    reg [6:0] target_track;
    reg       target_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            map_scale <= 2'd0;
            target_track <= 7'd0;
            target_error <= 1'b0;
        end else if (map_start) begin
            map_scale <= in_pos;
            if (in_pos == 2'd0) begin
                target_track <= in_track;
                target_error <= in_error;
            end else begin
                target_error <= target_error | in_error;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window and score pipeline
    // ------------------------------------------------------------------------

    wire        score_valid;
    wire        score_first;
    wire [32:0] score;
    wire        peak_valid;
    wire [32:0] peak_score;
    wire        pen_done;
    wire [33:0] pen_result;

    rme_window u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_first      (in_first),
        .cfg_load      (cfg_load),
        .cfg_window    (cfg_window),
        .cfg_influence (cfg_influence),
        .cfg_penalty   (cfg_penalty),
        .pen_valid     (peak_valid),
        .pen_scale     (map_scale),
        .pen_score     (peak_score),
        .score_valid   (score_valid),
        .score_first   (score_first),
        .score         (score),
        .pen_done      (pen_done),
        .pen_result    (pen_result)
    );

    // ------------------------------------------------------------------------
    // Peak search and refinement
    // ------------------------------------------------------------------------

    wire       refine_valid;
    wire [7:0] row_position;
    wire [7:0] column_position;

    rme_peak u_peak (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .score_valid     (score_valid),
        .score_first     (score_first),
        .score           (score),
        .peak_valid      (peak_valid),
        .peak_score      (peak_score),
        .refine_valid    (refine_valid),
        .row_position    (row_position),
        .column_position (column_position)
    );

    // ------------------------------------------------------------------------
    // Scale choice
    // ------------------------------------------------------------------------

    // Scale 0 opens the choice, scale 1 wins ties against scale 0, and scale 2
    // must be strictly higher.
    reg  [33:0] best_result;
    wire        result_greater;
    wire        result_equal;
    wire        result_wins;

    assign result_greater = $signed(pen_result) > $signed(best_result);
    assign result_equal = pen_result == best_result;
    assign result_wins = (map_scale == 2'd0)
                       | result_greater
                       | ((map_scale == 2'd1) & result_equal);

    // The scaled score stays in the last window stage until the next map, so
    // only the outcome of the comparison is kept here.
    reg map_wins;

    always @(posedge clk) begin
        if (pen_done) begin
            map_wins <= result_wins;
        end
    end

    wire choose;
    wire best_clk;

    reg [7:0] best_row;
    reg [7:0] best_column;
    reg [1:0] best_scale;

    assign choose = refine_valid & map_wins;

    rme_clock_gate u_cg_best (
        .clk         (clk),
        .enable      (choose),
        .test_enable (scan_en),
        .gclk        (best_clk)
    );

    always @(posedge best_clk) begin
        best_result <= pen_result;
        best_row <= row_position;
        best_column <= column_position;
        best_scale <= map_scale;
    end

    // ------------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------------

    wire        push;
    wire [31:0] record_score;
    wire [7:0]  record_row;
    wire [7:0]  record_column;
    wire [1:0]  record_scale;
    wire [63:0] record;

    assign push = refine_valid & (map_scale == 2'd2);
    assign record_score = map_wins ? pen_result[31:0] : best_result[31:0];
    assign record_row = map_wins ? row_position : best_row;
    assign record_column = map_wins ? column_position : best_column;
    assign record_scale = map_wins ? map_scale : best_scale;
    assign record = {target_error, 6'd0, target_track, record_scale, record_row, record_column, record_score};

    wire fifo_full;
    wire record_taken;

    rme_record_fifo u_fifo (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (push),
        .push_data    (record),
        .full         (fifo_full),
        .m_res_tvalid (m_res_tvalid),
        .m_res_tready (m_res_tready),
        .m_res_tdata  (m_res_tdata),
        .fire         (record_taken)
    );

    // ------------------------------------------------------------------------
    // Record counts
    // ------------------------------------------------------------------------

    // The counts leave from registers, one cycle after the transfer, because
    // m_res_tready arrives late and the register file is far from the port.
    reg taken_reported;
    reg error_reported;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_reported <= 1'b0;
            error_reported <= 1'b0;
        end else begin
            taken_reported <= record_taken;
            error_reported <= record_taken & m_res_tdata[63];
        end
    end

    assign rec_fire = taken_reported;
    assign rec_error = error_reported;

    // ------------------------------------------------------------------------
    // Ready and room
    // ------------------------------------------------------------------------

    // A map holds the post-processor from its first value until its offsets
    // are final, so the configuration copy and the choice are never shared.
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (map_start) begin
            busy <= 1'b1;
        end else if (refine_valid) begin
            busy <= 1'b0;
        end
    end

    // Only a third map pushes a record, so the sequencer asks for room only
    // before that map's drain. Maps at positions 0 and 1 keep their running
    // best while records wait.
    assign ready = !busy;
    assign room = !fifo_full;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    reg [1:0] expected_scale;
    reg [8:0] values_taken;
    reg       pen_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_scale <= 2'd0;
            values_taken <= 9'd256;
            pen_seen <= 1'b0;
        end else if (!shift_window) begin
            if (map_start) begin
                a_map_whole: assert (!busy)
                    else $error("rme_postproc: a map started while the last one is in progress");
                a_scale_order: assert (in_pos == expected_scale)
                    else $error("rme_postproc: map of scale %0d where scale %0d was due", in_pos, expected_scale);
                expected_scale <= (in_pos == 2'd2) ? 2'd0 : in_pos + 2'd1;
                values_taken <= 9'd1;
            end else if (in_valid) begin
                a_value_in_map: assert (values_taken < 9'd256)
                    else $error("rme_postproc: value outside a map");
                values_taken <= values_taken + 9'd1;
            end
            if (pen_done) begin
                pen_seen <= 1'b1;
            end
            a_third_room: assert (!(map_start && in_pos == 2'd2 && fifo_full))
                else $error("rme_postproc: a third map started with the record FIFO full");
            if (refine_valid) begin
                a_penalty_first: assert (pen_seen)
                    else $error("rme_postproc: offsets final before the scaled score");
                pen_seen <= 1'b0;
            end
        end
    end
`endif

endmodule
