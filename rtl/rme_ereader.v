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
    // Bank port registers, depth 2
    // ------------------------------------------------------------------------

    reg [4:0] byte2;
    reg [6:0] ctl2;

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
        ram_addr <= read1 ? addr1 : wr_addr;
        byte2    <= byte1;
        ctl2     <= ctl1;
    end

    // ------------------------------------------------------------------------
    // Byte select and control, depth 3
    // ------------------------------------------------------------------------

    reg       read3;
    reg [4:0] byte3;
    reg [6:0] ctl3;

    always @(posedge clk) begin
        if (!rst_n)
            read3 <= 1'b0;
        else
            read3 <= ram_ce & ~ram_we;
    end

    always @(posedge clk) begin
        byte3 <= byte2;
        ctl3  <= ctl2;
    end

    // ------------------------------------------------------------------------
    // Operand and control registers (array stage)
    // ------------------------------------------------------------------------

    // The operand loads only on a step that read the bank, because rd_out is
    // unknown after a cycle without a read.
    wire       op_load = adv3 & read3;
    wire [7:0] op_byte = ram_rd[8*byte3 +: 8];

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

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The operand loads the word read on the previous cycle, at the address
    // of its own step.
    property p_operand_word;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        op_load |-> ($past(ram_ce) && !$past(ram_we) && ($past(ram_addr) == $past(addr1, 2)) && $past(read1, 2));
    endproperty
    a_operand_word: assert property (p_operand_word);

    // A read is issued only when the edge that captures it advances.
    property p_read_advances;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        (ram_ce && !ram_we) |=> adv3;
    endproperty
    a_read_advances: assert property (p_read_advances);

    // The port never sees a read and a write in one cycle.
    property p_port_single;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(read1 && wr_en);
    endproperty
    a_port_single: assert property (p_port_single);

endmodule
