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
    // Stage 2: W = rhu(w[i] * w[j] / 2^16)
    // ------------------------------------------------------------------------

    wire [31:0] weight_product;

    assign weight_product = row_weight_1 * column_weight_1 + 32'd32768;

    wire stage2_clk;

    reg        valid_2;
    reg        first_2;
    reg [31:0] data_2;
    reg [15:0] weight_2;

    rme_clock_gate u_cg_stage2 (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gclk        (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        first_2 <= first_1;
        data_2 <= data_1;
        weight_2 <= weight_product[31:16];
    end

    // ------------------------------------------------------------------------
    // Stage 3: g = a - rhu(a * W / 2^16)
    // ------------------------------------------------------------------------

    // Written as floor((a * (2^16 - W) + 2^15 - 1) / 2^16), which is the same
    // value and builds as one product tree without a subtractor behind it.
    wire [15:0] weight_complement;
    wire [32:0] loss_product;

    assign weight_complement = ~weight_2;
    assign loss_product = influence_copy * weight_complement + {17'd0, influence_copy} + 33'd32767;

    wire stage3_clk;

    reg        valid_3;
    reg        first_3;
    reg [31:0] data_3;
    reg [15:0] loss_3;

    rme_clock_gate u_cg_stage3 (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gclk        (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        first_3 <= first_2;
        data_3 <= data_2;
        loss_3 <= loss_product[31:16];
    end

    // ------------------------------------------------------------------------
    // Stage 4: partial products of the loss
    // ------------------------------------------------------------------------

    // Score and penalty both have the form y = x - rhu(|x| * m / 2^16), which
    // equals floor((x * k + 2^15 - 1) / 2^16) with k = 2^16 - m for x >= 0 and
    // k = 2^16 + m for x < 0. The product is split at bit 9 of k, and the +1
    // that some cases need is added as one more row (add_operand).
    //   case                    m           multiplier   add_operand
    //   score, x >= 0           g           {0, ~g}      1
    //   score, x < 0            g           {1, g}       0
    //   scale 0 or 2, x >= 0    2^16 - p    {0, p}       0
    //   scale 0 or 2, x < 0     2^16 - p    {1, ~p}      1
    //   scale 1                 0           {1, 0}       0
    wire [32:0] operand;
    wire        negative;
    reg  [16:0] multiplier;
    reg         add_operand;

    assign operand = pen_valid ? pen_score : {data_3[31], data_3};
    assign negative = operand[32];

    always @(*) begin
        if (!pen_valid) begin
            multiplier = negative ? {1'b1, loss_3} : {1'b0, ~loss_3};
            add_operand = !negative;
        end else if (pen_scale == 2'd1) begin
            multiplier = 17'h10000;
            add_operand = 1'b0;
        end else begin
            multiplier = negative ? {1'b1, ~penalty_copy} : {1'b0, penalty_copy};
            add_operand = negative;
        end
    end

    wire signed [42:0] operand_term;
    wire signed [42:0] low_product;
    wire signed [42:0] high_product;

    assign operand_term = add_operand ? {{10{operand[32]}}, operand} : 43'd0;
    assign low_product = $signed(operand) * $signed({1'b0, multiplier[8:0]}) + operand_term;
    assign high_product = $signed(operand) * $signed({1'b0, multiplier[16:9]});

    wire stage4_clk;

    reg                valid_4;
    reg                pen_4;
    reg                first_4;
    reg  signed [42:0] low_product_4;
    reg  signed [42:0] high_product_4;

    rme_clock_gate u_cg_stage4 (
        .clk         (clk),
        .enable      (valid_3 | pen_valid),
        .test_enable (scan_en),
        .gclk        (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        first_4 <= first_3;
        low_product_4 <= low_product;
        high_product_4 <= high_product;
    end

    // ------------------------------------------------------------------------
    // Stage 5: sum, round and scale
    // ------------------------------------------------------------------------

    wire signed [51:0] low_term;
    wire signed [51:0] high_term;
    wire signed [51:0] loss_sum;

    assign low_term = {{9{low_product_4[42]}}, low_product_4};
    assign high_term = {high_product_4, 9'd0};
    assign loss_sum = low_term + high_term + 52'sd32767;

    wire stage5_clk;

    reg        valid_5;
    reg        pen_5;
    reg        first_5;
    reg [33:0] result_5;

    rme_clock_gate u_cg_stage5 (
        .clk         (clk),
        .enable      (valid_4 | pen_4),
        .test_enable (scan_en),
        .gclk        (stage5_clk)
    );

    always @(posedge stage5_clk) begin
        first_5 <= first_4;
        result_5 <= loss_sum[49:16];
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
            pen_4 <= 1'b0;
            valid_5 <= 1'b0;
            pen_5 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            pen_4 <= pen_valid;
            valid_5 <= valid_4;
            pen_5 <= pen_4;
        end
    end

    assign score_valid = valid_5;
    assign score_first = first_5;
    assign score = result_5[32:0];
    assign pen_done = pen_5;
    assign pen_result = result_5;

`ifndef SYNTHESIS
    // The penalty pass uses stage 4 only while no response value is there.
    always @(posedge clk) begin
        if (rst_n && pen_valid && valid_3) begin
            $error("rme_window: penalty pass collides with a response value");
        end
    end
`endif

endmodule
