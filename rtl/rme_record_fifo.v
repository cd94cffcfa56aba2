// ============================================================================
// rme_record_fifo.v  Two-entry record FIFO driving the result stream
// ============================================================================

module rme_record_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push,
    input  wire [63:0] push_data,
    output wire        full,

    output wire        m_res_tvalid,
    input  wire        m_res_tready,
    output wire [63:0] m_res_tdata,
    output wire        fire
);

    // Entry 0 is the head and drives the port straight from its flops.
    reg        head_valid;
    reg        tail_valid;
    reg [63:0] head_data;
    reg [63:0] tail_data;

    wire pop;
    wire head_load;
    wire tail_load;

    assign pop = head_valid & m_res_tready;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= tail_valid | (head_valid & !pop) | push;
            tail_valid <= (tail_valid & !pop) | (push & head_valid & (tail_valid | !pop));
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    assign head_load = (pop & tail_valid) | (push & (!head_valid | pop));
    assign tail_load = push & head_valid & (tail_valid == pop);

    wire head_clk;
    wire tail_clk;

    rme_clock_gate u_cg_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gclk        (head_clk)
    );

    rme_clock_gate u_cg_tail (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gclk        (tail_clk)
    );

    always @(posedge head_clk) begin
        head_data <= (pop & tail_valid) ? tail_data : push_data;
    end

    always @(posedge tail_clk) begin
        tail_data <= push_data;
    end

    assign full = tail_valid;
    assign m_res_tvalid = head_valid;
    assign m_res_tdata = head_data;
    assign fire = pop;

`ifndef SYNTHESIS
    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    always @(posedge clk) begin
        if (rst_n && !shift_window) begin
            a_push_room: assert (!(push && tail_valid && !pop))
                else $error("rme_record_fifo: push into a full FIFO");
        end
    end
`endif

endmodule
