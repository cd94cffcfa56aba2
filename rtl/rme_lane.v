// ============================================================================
// rme_lane.v    Multiply-accumulate lane
// ============================================================================

module rme_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        accum_enable,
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
    // The bench's simulator merges each lane into its tile. Kept as a module
    // of its own, with a clock gate inside, a lane has all its registers
    // evaluated in the scheduler's active region, at about twice the bench
    // time. Synthesis reads the line as a comment.
    /* verilator inline_module */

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
    // The simulator keeps the two halves apart, since each has a clock of
    // its own; as one variable with two clocks it is left unoptimized.
    reg  [31:0] accum_q /* verilator split_var */;
    wire [31:0] addend;
    wire [31:0] sum;

    assign addend  = {{16{product_q[15]}}, product_q};
    assign sum     = accum_q + addend;

    always @(posedge accum_clk) begin
        if (drain_q)
            accum_q[15:0] <= drain_in[15:0];
        else if (first_q)
            accum_q[15:0] <= addend[15:0];
        else
            accum_q[15:0] <= sum[15:0];
    end

    // Upper half
    // An accumulate moves bits 31 to 16 by the carry out of bit 15 less the
    // product's sign, at most one, and any such move flips bit 16. Their own
    // gate opens only then.
    wire high_change;
    wire high_clk;

    assign high_change = drain_q | first_q | (sum[16] ^ accum_q[16]);

    rme_clock_gate u_accum_high_gate (
        .clk         (clk),
        .enable      (accum_enable & high_change),
        .test_enable (scan_en),
        .gclk        (high_clk)
    );

    always @(posedge high_clk) begin
        if (drain_q)
            accum_q[31:16] <= drain_in[31:16];
        else if (first_q)
            accum_q[31:16] <= addend[31:16];
        else
            accum_q[31:16] <= sum[31:16];
    end

    assign accum = accum_q;

`ifndef SYNTHESIS
    // Upper half
    // Every accumulate that would change bits 31 to 16 opens their gate. The
    // lane has no reset of its own, so the check rests in the shift window of
    // its tile.
    a_high_half : assert property (
        @(posedge clk) disable iff (rme_tile.shift_window)
        (accum_enable === 1'b1 && !drain_q && !first_q && sum[31:16] !== accum_q[31:16]) |-> high_change
    ) else $error("rme_lane: upper accumulator half changed behind a shut gate");
`endif

endmodule
