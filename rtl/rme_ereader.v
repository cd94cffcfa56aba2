// ============================================================================
// rme_ereader.v  Exemplar bank port and operand register
// ============================================================================

module rme_ereader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Hold enable, depth-3 copy
    input  wire         adv3,

    // Step descriptor, depth 1
    input  wire         read1,
    input  wire [7:0]   addr1,
    input  wire [4:0]   byte1,
    input  wire [6:0]   ctl1,

    // Loader write for this port cycle
    input  wire         wr_en,
    input  wire [7:0]   wr_addr,

    // Port as the operand path sees it, hit or miss
    output reg          port_ce,
    output reg          port_we,
    output wire [255:0] port_rd,

    // Bank port
    output reg          ram_ce,
    output reg          ram_we,
    output reg  [7:0]   ram_addr,
    input  wire [255:0] ram_rd,

    // Operand stage
    output reg  [7:0]   op_q,
    output reg  [6:0]   ctl_q
);

    // ------------------------------------------------------------------------
    // Word tag, depth 1
    // ------------------------------------------------------------------------

    // The word register holds the word last read from the bank. Any write to
    // the bank clears the tag, so a hit never returns a stale word.
    reg  [7:0] tag_addr;
    reg        tag_valid;
    wire       hit1;

    assign hit1 = read1 & tag_valid & (tag_addr == addr1);

    always @(posedge clk) begin
        if (!rst_n)
            tag_valid <= 1'b0;
        else if (wr_en)
            tag_valid <= 1'b0;
        else if (read1)
            tag_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (read1 & ~hit1)
            tag_addr <= addr1;
    end

    // ------------------------------------------------------------------------
    // Port registers, depth 2
    // ------------------------------------------------------------------------

    reg       hit2;
    reg [4:0] byte2;
    reg [6:0] ctl2;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_ce <= 1'b0;
            port_we <= 1'b0;
            ram_ce  <= 1'b0;
            ram_we  <= 1'b0;
            hit2    <= 1'b0;
        end else begin
            port_ce <= read1 | wr_en;
            port_we <= ~read1 & wr_en;
            ram_ce  <= (read1 & ~hit1) | wr_en;
            ram_we  <= ~read1 & wr_en;
            hit2    <= hit1;
        end
    end

    always @(posedge clk) begin
        ram_addr <= read1 ? addr1 : wr_addr;
        byte2    <= byte1;
        ctl2     <= ctl1;
    end

    // ------------------------------------------------------------------------
    // Byte select and control, depth 3
    // ------------------------------------------------------------------------

    reg       read3;
    reg       hit3;
    reg [4:0] byte3;
    reg [6:0] ctl3;

    always @(posedge clk) begin
        if (!rst_n) begin
            read3 <= 1'b0;
            hit3  <= 1'b0;
        end else begin
            read3 <= port_ce & ~port_we;
            hit3  <= hit2;
        end
    end

    always @(posedge clk) begin
        byte3 <= byte2;
        ctl3  <= ctl2;
    end

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    // A miss loads the word even on an edge that holds, so the register
    // always matches its tag.
    wire         word_clk;
    reg  [255:0] word_q;

    rme_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read3 & ~hit3),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always @(posedge word_clk) begin
        word_q <= ram_rd;
    end

    assign port_rd = hit3 ? word_q : ram_rd;

    // ------------------------------------------------------------------------
    // Operand and control registers (array stage)
    // ------------------------------------------------------------------------

    // The operand loads only on a step that read the port, because the bank's
    // read data is stale after a cycle without a bank read.
    wire       op_load = adv3 & read3;
    wire [7:0] op_byte = port_rd[8*byte3 +: 8];

    always @(posedge clk) begin
        if (op_load)
            op_q <= op_byte;
    end

    always @(posedge clk) begin
        if (!rst_n)
            ctl_q <= 7'd0;
        else if (adv3)
            ctl_q <= ctl3;
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    // The operand loads the word read on the previous cycle, at the address
    // of its own step.
    property p_operand_word;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        op_load |-> ($past(port_ce) && !$past(port_we) && ($past(ram_addr) == $past(addr1, 2)) && $past(read1, 2));
    endproperty
    a_operand_word: assert property (p_operand_word);

    // A read is issued only when the edge that captures it advances.
    property p_read_advances;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        (port_ce && !port_we) |=> adv3;
    endproperty
    a_read_advances: assert property (p_read_advances);

    // The port never sees a read and a write in one cycle.
    property p_port_single;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        !(read1 && wr_en);
    endproperty
    a_port_single: assert property (p_port_single);

    // The bank is clocked for a write or a read that misses, and never else.
    property p_bank_read;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        ram_ce == ((port_ce && !port_we && !hit2) || port_we);
    endproperty
    a_bank_read: assert property (p_bank_read);

    // A hit reads the word register, which holds the bank's word at the
    // tagged address: the last miss read that address, and no write came
    // after it.
    reg [7:0] last_miss_addr;
    reg       write_since_miss;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            write_since_miss <= 1'b1;
        end else if (ram_ce && ram_we) begin
            write_since_miss <= 1'b1;
        end else if (ram_ce && !ram_we) begin
            last_miss_addr   <= ram_addr;
            write_since_miss <= 1'b0;
        end
    end

    property p_hit_tag;
        @(posedge clk) disable iff (rst_n !== 1'b1 || shift_window)
        (port_ce && !port_we && hit2) |-> (!write_since_miss && last_miss_addr == ram_addr);
    endproperty
    a_hit_tag: assert property (p_hit_tag);
`endif

endmodule
