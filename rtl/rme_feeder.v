// ============================================================================
// rme_feeder.v  Search bank port, word register and chunk select
// ============================================================================

module rme_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Hold enable, depth-3 copy
    input  wire         adv3,

    // Step descriptor, depth 1
    input  wire         read1,
    input  wire [1:0]   slot1,
    input  wire [6:0]   word1,
    input  wire [1:0]   chunk1,

    // Loader write for this port cycle
    input  wire         wr_en,
    input  wire [7:0]   wr_addr,

    // Bank port
    output reg          ram_ce,
    output reg          ram_we,
    output reg  [7:0]   ram_addr,
    input  wire [255:0] ram_rd,

    // Chunk of the current step
    output wire [63:0]  chunk
);

    // ------------------------------------------------------------------------
    // Bank port registers, depth 2
    // ------------------------------------------------------------------------

    // Slot s of the ring starts at word 84 s.
    reg  [7:0] slot_base;
    wire [7:0] read_addr = slot_base + {1'b0, word1};

    always @(*) begin
        case (slot1)
            2'd1:    slot_base = 8'd84;
            2'd2:    slot_base = 8'd168;
            default: slot_base = 8'd0;
        endcase
    end

    reg [1:0] chunk2;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= read1 | wr_en;
            ram_we <= ~read1 & wr_en;
        end
    end

    always @(posedge clk) begin
        ram_addr <= read1 ? read_addr : wr_addr;
        chunk2   <= chunk1;
    end

    // ------------------------------------------------------------------------
    // Read enable and chunk select, depth 3
    // ------------------------------------------------------------------------

    reg       read3;
    reg [3:0] chunk_sel3;

    always @(posedge clk) begin
        if (!rst_n)
            read3 <= 1'b0;
        else
            read3 <= ram_ce & ~ram_we;
    end

    always @(posedge clk) begin
        chunk_sel3 <= 4'b0001 << chunk2;
    end

    // ------------------------------------------------------------------------
    // Word register (array stage)
    // ------------------------------------------------------------------------

    wire       word_load = adv3 & read3;
    wire       word_clk;
    reg [255:0] word_q;

    rme_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always @(posedge word_clk) begin
        word_q <= ram_rd;
    end

    // ------------------------------------------------------------------------
    // Chunk select
    // ------------------------------------------------------------------------

    assign chunk = ({64{chunk_sel3[0]}} & word_q[63:0])
                 | ({64{chunk_sel3[1]}} & word_q[127:64])
                 | ({64{chunk_sel3[2]}} & word_q[191:128])
                 | ({64{chunk_sel3[3]}} & word_q[255:192]);

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    // The word register loads only the word read on the previous cycle.
    property p_word_read;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        word_load |-> ($past(ram_ce) && !$past(ram_we));
    endproperty
    a_word_read: assert property (p_word_read);

    // A read is issued only when the edge that captures it advances.
    property p_read_advances;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        (ram_ce && !ram_we) |=> adv3;
    endproperty
    a_read_advances: assert property (p_read_advances);

    // The port never sees a read and a write in one cycle.
    property p_port_single;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        !(read1 && wr_en);
    endproperty
    a_port_single: assert property (p_port_single);
`endif

endmodule
