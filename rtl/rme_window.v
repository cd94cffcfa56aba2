// ============================================================================
// rme_window.v  Cosine window and score pipeline of the post-processor
// ============================================================================

module rme_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [31:0]  in_data,
    input  wire         in_first,

    input  wire         cfg_load,
    input  wire [255:0] cfg_window,
    input  wire [15:0]  cfg_influence,
    input  wire [15:0]  cfg_penalty,

    input  wire         pen_valid,
    input  wire [1:0]   pen_scale,
    input  wire [32:0]  pen_score,

    output wire         score_valid,
    output wire         score_first,
    output wire [32:0]  score,
    output wire         pen_done,
    output wire [33:0]  pen_result
);

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    wire cfg_clk;

    reg [255:0] window_copy;
    reg [15:0]  influence_copy;
    reg [15:0]  penalty_copy;

    rme_clock_gate u_cg_cfg (
        .clk         (clk),
        .enable      (cfg_load),
        .test_enable (scan_en),
        .gclk        (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        window_copy <= cfg_window;
        influence_copy <= cfg_influence;
        penalty_copy <= cfg_penalty;
    end

    // ------------------------------------------------------------------------
    // Stage 1: raster index and window entries
    // ------------------------------------------------------------------------

    reg  [7:0]  count;
    wire [7:0]  index;
    wire [3:0]  row;
    wire [3:0]  column;
    wire [15:0] row_weight;
    wire [15:0] column_weight;

    assign index = in_first ? 8'd0 : count;
    assign row = index[7:4];
    assign column = index[3:0];

    // The copy loads on the edge that takes value 0, so value 0 reads w[0]
    // straight from the register file.
    assign row_weight = cfg_load ? cfg_window[15:0] : window_copy[16 * row +: 16];
    assign column_weight = cfg_load ? cfg_window[15:0] : window_copy[16 * column +: 16];

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 8'd0;
        end else if (in_valid) begin
            count <= index + 8'd1;
        end
    end

    wire stage1_clk;

    reg        valid_1;
    reg        first_1;
    reg [31:0] data_1;
    reg [15:0] row_weight_1;
    reg [15:0] column_weight_1;

    rme_clock_gate u_cg_stage1 (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gclk        (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        first_1 <= in_first;
        data_1 <= in_data;
        row_weight_1 <= row_weight;
        column_weight_1 <= column_weight;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products of w[i] * w[j]
    // ------------------------------------------------------------------------

    // Every product in this unit is split into slices of at most six
    // multiplier bits, with one register stage for the slices and one for
    // their sum, so no stage holds a whole multiplier.
    wire stage2_clk;

    reg        valid_2;
    reg        first_2;
    reg [31:0] data_2;
    reg [21:0] weight_low_2;
    reg [20:0] weight_middle_2;
    reg [20:0] weight_high_2;

    rme_clock_gate u_cg_stage2 (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gclk        (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        first_2 <= first_1;
        data_2 <= data_1;
        weight_low_2 <= row_weight_1 * column_weight_1[5:0];
        weight_middle_2 <= row_weight_1 * column_weight_1[10:6];
        weight_high_2 <= row_weight_1 * column_weight_1[15:11];
    end

    // ------------------------------------------------------------------------
    // Stage 3: 2^16 - W, with W = rhu(w[i] * w[j] / 2^16)
    // ------------------------------------------------------------------------

    // 2^16 - floor((x + 2^15) / 2^16) equals floor((2^32 + 2^15 - 1 - x) / 2^16),
    // so the complement comes from the same sum without a second adder.
    wire [31:0] weight_product;
    wire [32:0] complement_sum;

    assign weight_product = {10'd0, weight_low_2}
                          + {5'd0, weight_middle_2, 6'd0}
                          + {weight_high_2, 11'd0};
    assign complement_sum = 33'h1_0000_7FFF - {1'b0, weight_product};

    wire stage3_clk;

    reg        valid_3;
    reg        first_3;
    reg [31:0] data_3;
    reg [16:0] complement_3;

    rme_clock_gate u_cg_stage3 (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gclk        (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        first_3 <= first_2;
        data_3 <= data_2;
        complement_3 <= complement_sum[32:16];
    end

    // ------------------------------------------------------------------------
    // Stage 4: partial products of a * (2^16 - W)
    // ------------------------------------------------------------------------

    wire stage4_clk;

    reg        valid_4;
    reg        first_4;
    reg [31:0] data_4;
    reg [21:0] loss_low_4;
    reg [21:0] loss_middle_4;
    reg [19:0] loss_high_4;

    rme_clock_gate u_cg_stage4 (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gclk        (stage4_clk)
    );

    // 2^16 - W is at most 2^16, so the high slice stays below 2^20.
    always @(posedge stage4_clk) begin
        first_4 <= first_3;
        data_4 <= data_3;
        loss_low_4 <= influence_copy * complement_3[5:0];
        loss_middle_4 <= influence_copy * complement_3[11:6];
        loss_high_4 <= influence_copy * complement_3[16:12];
    end

    // ------------------------------------------------------------------------
    // Stage 5: g = a - rhu(a * W / 2^16) and the scaling operands
    // ------------------------------------------------------------------------

    // g = floor((a * (2^16 - W) + 2^15 - 1) / 2^16), and 2^16 - g is taken
    // from the same sum as floor((2^32 + 2^15 - a * (2^16 - W)) / 2^16).
    wire [31:0] loss_product;
    wire [31:0] loss_sum;
    wire [32:0] keep_sum;
    wire [15:0] loss;
    wire [16:0] keep;

    assign loss_product = {10'd0, loss_low_4}
                        + {4'd0, loss_middle_4, 6'd0}
                        + {loss_high_4, 12'd0};
    assign loss_sum = loss_product + 32'd32767;
    assign keep_sum = 33'h1_0000_8000 - {1'b0, loss_product};
    assign loss = loss_sum[31:16];
    assign keep = keep_sum[32:16];

    // Score and penalty both have the form y = x - rhu(|x| * m / 2^16), which
    // equals floor((x * k + 2^15 - 1) / 2^16) with k = 2^16 - m for x >= 0 and
    // k = 2^16 + m for x < 0.
    //   case                    m           k
    //   score, x >= 0           g           2^16 - g
    //   score, x < 0            g           2^16 + g
    //   scale 0 or 2, x >= 0    2^16 - p    p
    //   scale 0 or 2, x < 0     2^16 - p    2^17 - p
    //   scale 1                 0           2^16
    wire [17:0] penalty_negative;
    wire [17:0] score_multiplier;
    reg  [17:0] penalty_multiplier;
    wire [32:0] operand;
    wire [17:0] multiplier;

    assign penalty_negative = 18'h2_0000 - {2'b00, penalty_copy};
    assign score_multiplier = data_4[31] ? {2'b01, loss} : {1'b0, keep};

    always @(*) begin
        if (pen_scale == 2'd1) begin
            penalty_multiplier = 18'h1_0000;
        end else if (pen_score[32]) begin
            penalty_multiplier = penalty_negative;
        end else begin
            penalty_multiplier = {2'b00, penalty_copy};
        end
    end

    assign operand = pen_valid ? pen_score : {data_4[31], data_4};
    assign multiplier = pen_valid ? penalty_multiplier : score_multiplier;

    wire stage5_clk;

    reg        valid_5;
    reg        pen_5;
    reg        first_5;
    reg [32:0] operand_5;
    reg [17:0] multiplier_5;

    rme_clock_gate u_cg_stage5 (
        .clk         (clk),
        .enable      (valid_4 | pen_valid),
        .test_enable (scan_en),
        .gclk        (stage5_clk)
    );

    always @(posedge stage5_clk) begin
        first_5 <= first_4;
        operand_5 <= operand;
        multiplier_5 <= multiplier;
    end

    // ------------------------------------------------------------------------
    // Stage 6: partial products of x * k
    // ------------------------------------------------------------------------

    // The slices here are five and four bits wide, because the operand is
    // twice as wide as a weight.
    wire stage6_clk;

    reg                valid_6;
    reg                pen_6;
    reg                first_6;
    reg  signed [38:0] scaled_low_6;
    reg  signed [38:0] scaled_second_6;
    reg  signed [37:0] scaled_third_6;
    reg  signed [37:0] scaled_high_6;

    rme_clock_gate u_cg_stage6 (
        .clk         (clk),
        .enable      (valid_5 | pen_5),
        .test_enable (scan_en),
        .gclk        (stage6_clk)
    );

    always @(posedge stage6_clk) begin
        first_6 <= first_5;
        scaled_low_6 <= $signed(operand_5) * $signed({1'b0, multiplier_5[4:0]});
        scaled_second_6 <= $signed(operand_5) * $signed({1'b0, multiplier_5[9:5]});
        scaled_third_6 <= $signed(operand_5) * $signed({1'b0, multiplier_5[13:10]});
        scaled_high_6 <= $signed(operand_5) * $signed({1'b0, multiplier_5[17:14]});
    end

    // ------------------------------------------------------------------------
    // Stage 7: sum, round and scale
    // ------------------------------------------------------------------------

    wire signed [51:0] scaled_sum;

    assign scaled_sum = {{13{scaled_low_6[38]}}, scaled_low_6}
                      + {{8{scaled_second_6[38]}}, scaled_second_6, 5'd0}
                      + {{4{scaled_third_6[37]}}, scaled_third_6, 10'd0}
                      + {scaled_high_6, 14'd0}
                      + 52'sd32767;

    wire stage7_clk;

    reg        valid_7;
    reg        pen_7;
    reg        first_7;
    reg [33:0] result_7;

    rme_clock_gate u_cg_stage7 (
        .clk         (clk),
        .enable      (valid_6 | pen_6),
        .test_enable (scan_en),
        .gclk        (stage7_clk)
    );

    always @(posedge stage7_clk) begin
        first_7 <= first_6;
        result_7 <= scaled_sum[49:16];
    end

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            pen_5 <= 1'b0;
            valid_6 <= 1'b0;
            pen_6 <= 1'b0;
            valid_7 <= 1'b0;
            pen_7 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            pen_5 <= pen_valid;
            valid_6 <= valid_5;
            pen_6 <= pen_5;
            valid_7 <= valid_6;
            pen_7 <= pen_6;
        end
    end

    assign score_valid = valid_7;
    assign score_first = first_7;
    assign score = result_7[32:0];
    assign pen_done = pen_7;
    assign pen_result = result_7;

`ifndef SYNTHESIS
    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    // The penalty pass uses stage 5 only while no response value is there.
    always @(posedge clk) begin
        if (rst_n && !shift_window) begin
            a_penalty_slot: assert (!(pen_valid && valid_4))
                else $error("rme_window: penalty pass collides with a response value");
        end
    end
`endif

endmodule
