// ============================================================================
// rme_slice.v    Chunk buffer, aligner and slice registers of one row
// ============================================================================

module rme_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,
    input  wire         push,
    input  wire [63:0]  chunk,
    input  wire         load,
    input  wire         mac,
    output wire [127:0] lane_bytes
);

    // The buffer holds twelve chunks, not eight. With eight, the sequencer
    // must insert fill steps whenever the 8-step feed frame and the 6-step
    // slice period fall out of phase, because a frame feeds every row or none.
    localparam DEPTH      = 12;
    localparam SLICE_BITS = 168;

    genvar i;

    // ------------------------------------------------------------------------
    // Buffer control
    // ------------------------------------------------------------------------

    // The oldest chunk always sits in entry 0, so the aligner reads fixed
    // entries and only the byte offset selects.
    reg  [3:0] count_q;
    reg  [2:0] offset_q;
    reg        next_full_q;

    // Fill decision
    // A slice that starts at byte 4..7 of the head chunk reaches a fourth
    // chunk. The slice after it starts 21 bytes on, so two or three chunks
    // leave the buffer.
    wire       ready;
    wire       fill;
    wire       pop_three;
    wire [3:0] pop_count;
    wire [3:0] write_index;

    assign ready       = offset_q[2] ? (count_q >= 4'd4) : (count_q >= 4'd3);
    assign fill        = ready & (~next_full_q | load);
    assign pop_three   = (offset_q >= 3'd3);
    assign pop_count   = pop_three ? 4'd3 : 4'd2;
    assign write_index = fill ? count_q - pop_count : count_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q     <= 4'd0;
            offset_q    <= 3'd0;
            next_full_q <= 1'b0;
        end else if (advance) begin
            count_q <= write_index + {3'd0, push};
            if (fill)
                offset_q <= offset_q + 3'd5;
            if (fill)
                next_full_q <= 1'b1;
            else if (load)
                next_full_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Chunk buffer
    // ------------------------------------------------------------------------

    wire [64*(DEPTH+3)-1:0] entries;

    assign entries[64*DEPTH +: 192] = 192'd0;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire       write_here;
            wire       entry_clk;
            reg [63:0] entry_q;

            assign write_here = push & (write_index == i);

            rme_clock_gate u_gate (
                .clk         (clk),
                .enable      (advance & (fill | write_here)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (write_here)
                    entry_q <= chunk;
                else if (pop_three)
                    entry_q <= entries[64*(i+3) +: 64];
                else
                    entry_q <= entries[64*(i+2) +: 64];
            end

            assign entries[64*i +: 64] = entry_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Aligner
    // ------------------------------------------------------------------------

    // Byte offset, one stage per offset bit
    wire [8*24-1:0]       shift4;
    wire [8*22-1:0]       shift2;
    wire [SLICE_BITS-1:0] aligned;

    generate
        for (i = 0; i < 24; i = i + 1) begin : g_shift4
            assign shift4[8*i +: 8] = offset_q[2] ? entries[8*(i+4) +: 8] : entries[8*i +: 8];
        end
        for (i = 0; i < 22; i = i + 1) begin : g_shift2
            assign shift2[8*i +: 8] = offset_q[1] ? shift4[8*(i+2) +: 8] : shift4[8*i +: 8];
        end
        for (i = 0; i < 21; i = i + 1) begin : g_shift1
            assign aligned[8*i +: 8] = offset_q[0] ? shift2[8*(i+1) +: 8] : shift2[8*i +: 8];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Next and active slice registers
    // ------------------------------------------------------------------------

    wire                  next_clk;
    wire                  active_clk;
    reg  [SLICE_BITS-1:0] next_q;
    reg  [SLICE_BITS-1:0] active_q;

    rme_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (advance & fill),
        .test_enable (scan_en),
        .gclk        (next_clk)
    );

    rme_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (advance & (load | mac)),
        .test_enable (scan_en),
        .gclk        (active_clk)
    );

    always @(posedge next_clk) begin
        next_q <= aligned;
    end

    always @(posedge active_clk) begin
        if (load)
            active_q <= next_q;
        else
            active_q <= {8'd0, active_q[SLICE_BITS-1:8]};
    end

    assign lane_bytes = active_q[127:0];

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    chunk_buffer_overflow : assert property (
        @(posedge clk) disable iff (!rst_n || shift_window)
        (advance && push && count_q == DEPTH) |-> fill
    ) else $error("rme_slice: chunk pushed into a full buffer");

    next_slice_ready : assert property (
        @(posedge clk) disable iff (!rst_n || shift_window)
        (advance && load) |-> next_full_q
    ) else $error("rme_slice: slice load with the next slice register empty");
`endif

endmodule
