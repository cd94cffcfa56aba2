// ============================================================================
// rme_peak.v  Peak search and quarter-cell refinement of one map
// ============================================================================

module rme_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        score_valid,
    input  wire        score_first,
    input  wire [32:0] score,

    output wire        peak_valid,
    output wire [32:0] peak_score,
    output wire        refine_valid,
    output wire [7:0]  row_position,
    output wire [7:0]  column_position
);

    // ------------------------------------------------------------------------
    // Raster index
    // ------------------------------------------------------------------------

    reg  [7:0] count;
    wire [7:0] index;

    assign index = score_first ? 8'd0 : count;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 8'd0;
        end else if (score_valid) begin
            count <= index + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer of the last 16 scores
    // ------------------------------------------------------------------------

    // Newest score in bits 32:0, the score one row up in bits 527:495.
    wire line_clk;

    reg  [527:0] line_buffer;
    wire [32:0]  left_neighbour;
    wire [32:0]  upper_neighbour;

    rme_clock_gate u_cg_line (
        .clk         (clk),
        .enable      (score_valid),
        .test_enable (scan_en),
        .gclk        (line_clk)
    );

    always @(posedge line_clk) begin
        line_buffer <= {line_buffer[494:0], score};
    end

    assign left_neighbour = line_buffer[32:0];
    assign upper_neighbour = line_buffer[527:495];

    // ------------------------------------------------------------------------
    // First maximum and its neighbours
    // ------------------------------------------------------------------------

    reg  [32:0] best_score;
    wire        better;
    wire        update;

    // Strictly greater, so the first maximum in raster order is kept.
    assign better = score_first | ($signed(score) > $signed(best_score));
    assign update = score_valid & better;

    wire best_clk;

    reg [32:0] upper_score;
    reg [32:0] left_score;
    reg [3:0]  best_row;
    reg [3:0]  best_column;
    reg [7:0]  right_index;
    reg [8:0]  lower_index;

    rme_clock_gate u_cg_best (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gclk        (best_clk)
    );

    always @(posedge best_clk) begin
        best_score <= score;
        upper_score <= upper_neighbour;
        left_score <= left_neighbour;
        best_row <= index[7:4];
        best_column <= index[3:0];
        right_index <= index + 8'd1;
        lower_index <= {1'b0, index} + 9'd16;
    end

    // A capture for an earlier maximum can land here too. It is harmless,
    // because the later maximum's own neighbour arrives after it.
    wire right_hit;
    wire lower_hit;
    wire right_clk;
    wire lower_clk;

    reg [32:0] right_score;
    reg [32:0] lower_score;

    assign right_hit = score_valid & (index == right_index);
    assign lower_hit = score_valid & ({1'b0, index} == lower_index);

    rme_clock_gate u_cg_right (
        .clk         (clk),
        .enable      (right_hit),
        .test_enable (scan_en),
        .gclk        (right_clk)
    );

    rme_clock_gate u_cg_lower (
        .clk         (clk),
        .enable      (lower_hit),
        .test_enable (scan_en),
        .gclk        (lower_clk)
    );

    always @(posedge right_clk) begin
        right_score <= score;
    end

    always @(posedge lower_clk) begin
        lower_score <= score;
    end

    // ------------------------------------------------------------------------
    // Refinement sequence
    // ------------------------------------------------------------------------

    // phase 1: best registers final, row neighbours enter the fit
    // phase 2: column neighbours enter the fit
    // phase 3: row slope and curvature final
    // phase 4: row offset final
    // phase 5: both offsets final, and the map's scaled score is known
    reg phase_1;
    reg phase_2;
    reg phase_3;
    reg phase_4;
    reg phase_5;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_1 <= 1'b0;
            phase_2 <= 1'b0;
            phase_3 <= 1'b0;
            phase_4 <= 1'b0;
            phase_5 <= 1'b0;
        end else begin
            phase_1 <= score_valid & (index == 8'd255);
            phase_2 <= phase_1;
            phase_3 <= phase_2;
            phase_4 <= phase_3;
            phase_5 <= phase_4;
        end
    end

    // ------------------------------------------------------------------------
    // Fit stage 1: neighbours of one axis
    // ------------------------------------------------------------------------

    wire fit1_clk;

    reg [32:0] minus_score;
    reg [32:0] plus_score;
    reg        edge_1;

    rme_clock_gate u_cg_fit1 (
        .clk         (clk),
        .enable      (phase_1 | phase_2),
        .test_enable (scan_en),
        .gclk        (fit1_clk)
    );

    always @(posedge fit1_clk) begin
        minus_score <= phase_1 ? upper_score : left_score;
        plus_score <= phase_1 ? lower_score : right_score;
        edge_1 <= phase_1 ? (best_row == 4'd0) | (best_row == 4'd15)
                          : (best_column == 4'd0) | (best_column == 4'd15);
    end

    // ------------------------------------------------------------------------
    // Fit stage 2: slope and curvature
    // ------------------------------------------------------------------------

    wire signed [33:0] minus_34;
    wire signed [33:0] plus_34;
    wire signed [34:0] minus_35;
    wire signed [34:0] plus_35;
    wire signed [34:0] best_35;

    assign minus_34 = {minus_score[32], minus_score};
    assign plus_34 = {plus_score[32], plus_score};
    assign minus_35 = {{2{minus_score[32]}}, minus_score};
    assign plus_35 = {{2{plus_score[32]}}, plus_score};
    assign best_35 = {{2{best_score[32]}}, best_score};

    wire fit2_clk;

    reg signed [33:0] slope;
    reg signed [33:0] slope_negated;
    reg signed [34:0] curvature;
    reg               edge_2;

    rme_clock_gate u_cg_fit2 (
        .clk         (clk),
        .enable      (phase_2 | phase_3),
        .test_enable (scan_en),
        .gclk        (fit2_clk)
    );

    // slope n = s+ - s-, curvature t = 2 s0 - s- - s+ (d = 2t)
    always @(posedge fit2_clk) begin
        slope <= plus_34 - minus_34;
        slope_negated <= minus_34 - plus_34;
        curvature <= (best_35 <<< 1) - minus_35 - plus_35;
        edge_2 <= edge_1;
    end

    // ------------------------------------------------------------------------
    // Fit stage 3: quarter-cell offset
    // ------------------------------------------------------------------------

    // 8|n| against d and 3d is compared as 4|n| against t and 3t. Away from
    // the edges the earlier neighbour lies strictly below the first maximum,
    // so t > 0 there and the rule for d = 0 needs no logic. Both signs of n
    // are compared at once and the sign of n only picks the result, to keep
    // it off the adders.
    wire signed [37:0] curvature_38;
    wire signed [37:0] rising_38;
    wire signed [37:0] falling_38;
    wire signed [37:0] rising_single;
    wire signed [37:0] rising_triple;
    wire signed [37:0] falling_single;
    wire signed [37:0] falling_triple;

    assign curvature_38 = {{3{curvature[34]}}, curvature};
    assign rising_38 = {{2{slope[33]}}, slope, 2'b00};
    assign falling_38 = {{2{slope_negated[33]}}, slope_negated, 2'b00};
    assign rising_single = rising_38 - curvature_38;
    assign rising_triple = rising_38 - curvature_38 - (curvature_38 <<< 1);
    assign falling_single = falling_38 - curvature_38;
    assign falling_triple = falling_38 - curvature_38 - (curvature_38 <<< 1);

    wire       slope_negative;
    wire       single_reached;
    wire       triple_reached;
    reg  [1:0] step;
    wire [2:0] offset;

    assign slope_negative = slope[33];
    assign single_reached = slope_negative ? !falling_single[37] : !rising_single[37];
    assign triple_reached = slope_negative ? !falling_triple[37] : !rising_triple[37];

    always @(*) begin
        if (edge_2) begin
            step = 2'd0;
        end else if (triple_reached) begin
            step = 2'd2;
        end else if (single_reached) begin
            step = 2'd1;
        end else begin
            step = 2'd0;
        end
    end

    assign offset = slope_negative ? (3'd0 - {1'b0, step}) : {1'b0, step};

    wire fit3_clk;

    reg [2:0] row_offset;
    reg [2:0] column_offset;

    rme_clock_gate u_cg_fit3 (
        .clk         (clk),
        .enable      (phase_3 | phase_4),
        .test_enable (scan_en),
        .gclk        (fit3_clk)
    );

    // Two-place shift: after phase 4 the row offset has moved up one place.
    always @(posedge fit3_clk) begin
        row_offset <= column_offset;
        column_offset <= offset;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign peak_valid = phase_1;
    assign peak_score = best_score;
    assign refine_valid = phase_5;
    assign row_position = {2'b00, best_row, 2'b00} + {{5{row_offset[2]}}, row_offset};
    assign column_position = {2'b00, best_column, 2'b00} + {{5{column_offset[2]}}, column_offset};

`ifndef SYNTHESIS
    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    always @(posedge clk) begin
        if (rst_n && !shift_window && (phase_3 || phase_4) && !edge_2) begin
            a_curvature: assert (curvature > 35'sd0)
                else $error("rme_peak: interior peak without curvature");
        end
    end
`endif

endmodule
