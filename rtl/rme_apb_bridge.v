// ============================================================================
// rme_apb_bridge.v  APB4 slave forwarding accesses to the core
// ============================================================================

module rme_apb_bridge (
    input  wire        pclk,
    input  wire        preset_n,
    input  wire        scan_en,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    output wire        bus_req,
    output wire        bus_write,
    output wire [11:0] bus_addr,
    output wire [31:0] bus_wdata,
    output wire [3:0]  bus_strb,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire        bus_slverr,
    input  wire        core_reset_status,
    input  wire        irq_level
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire running;
    wire ack;
    wire core_in_reset;
    wire irq_sync;

    rme_sync u_sync_preset (
        .clk (pclk),
        .d   (preset_n),
        .q   (running)
    );

    rme_sync u_sync_ack (
        .clk (pclk),
        .d   (bus_ack),
        .q   (ack)
    );

    rme_sync u_sync_status (
        .clk (pclk),
        .d   (core_reset_status),
        .q   (core_in_reset)
    );

    rme_sync u_sync_irq (
        .clk (pclk),
        .d   (irq_level),
        .q   (irq_sync)
    );

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] ACCESS  = 2'd1;
    localparam [1:0] REQUEST = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    reg [1:0] state;
    reg       request;
    reg       ready;
    reg       slave_error;
    reg       irq_out;

    wire start;
    wire refuse;
    wire complete;
    wire respond;

    // An access starts on PSEL alone, so that one whose setup phase fell in
    // the last cycles of the APB reset is still served.
    assign start = (state == IDLE) & apb_psel;
    assign refuse = ((state == ACCESS) | (state == REQUEST)) & core_in_reset;
    assign complete = (state == REQUEST) & ack & !core_in_reset;
    assign respond = refuse | complete;

    always @(posedge pclk) begin
        if (!running) begin
            state <= IDLE;
            request <= 1'b0;
            ready <= 1'b0;
            slave_error <= 1'b0;
            irq_out <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (refuse) begin
                        state <= RESPOND;
                    end else if (!ack) begin
                        state <= REQUEST;
                        request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (respond) begin
                        state <= RESPOND;
                        request <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
            ready <= respond;
            slave_error <= refuse | (complete & bus_slverr);
            irq_out <= irq_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Held access
    // ------------------------------------------------------------------------

    wire hold_clk;

    reg        write;
    reg [11:0] address;
    reg [31:0] write_data;
    reg [3:0]  strobe;

    rme_clock_gate u_cg_hold (
        .clk         (pclk),
        .enable      (start),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        write <= apb_pwrite;
        address <= apb_paddr;
        write_data <= apb_pwdata;
        strobe <= apb_pstrb;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire read_clk;

    reg [31:0] read_data;

    rme_clock_gate u_cg_rdata (
        .clk         (pclk),
        .enable      (respond | !running),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        if (!running | refuse) begin
            read_data <= 32'd0;
        end else begin
            read_data <= bus_rdata;
        end
    end

    assign apb_prdata = read_data;
    assign apb_pready = ready;
    assign apb_pslverr = slave_error;
    assign irq = irq_out;

    assign bus_req = request;
    assign bus_write = write;
    assign bus_addr = address;
    assign bus_wdata = write_data;
    assign bus_strb = strobe;

endmodule
