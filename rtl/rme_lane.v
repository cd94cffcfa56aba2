// ============================================================================
// rme_lane.v    Multiply-accumulate lane
// ============================================================================

module rme_lane (
    input  wire        operand_clk,
    input  wire        product_clk,
    input  wire        accum_clk,
    input  wire [7:0]  operand,
    input  wire [7:0]  search,
    input  wire        first,
    input  wire        drain,
    input  wire [31:0] drain_in,
    output wire [31:0] accum
);

    // ------------------------------------------------------------------------
    // T1 operand register
    // ------------------------------------------------------------------------

    reg [7:0] operand_q;

    always @(posedge operand_clk) begin
        operand_q <= operand;
    end

    // ------------------------------------------------------------------------
    // T2 product register
    // ------------------------------------------------------------------------

    // Each lane keeps its own copy of the step's first and drain bits, so no
    // tile register drives the 1,024 accumulator bits.
    wire signed [15:0] product;
    reg         [15:0] product_q;
    reg                first_q;
    reg                drain_q;

    assign product = $signed(operand_q) * $signed(search);

    always @(posedge product_clk) begin
        product_q <= product;
        first_q   <= first;
        drain_q   <= drain;
    end

    // ------------------------------------------------------------------------
    // T3 accumulator
    // ------------------------------------------------------------------------

    // The first step of a map selects the product after the adder instead
    // of clearing the old sum ahead of it, so the loop is the adder and one
    // multiplexer.
    reg  [31:0] accum_q;
    wire [31:0] addend;
    wire [31:0] sum;

    assign addend = {{16{product_q[15]}}, product_q};
    assign sum    = accum_q + addend;

    always @(posedge accum_clk) begin
        if (drain_q)
            accum_q <= drain_in;
        else if (first_q)
            accum_q <= addend;
        else
            accum_q <= sum;
    end

    assign accum = accum_q;

endmodule
