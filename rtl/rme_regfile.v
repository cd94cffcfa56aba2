// ============================================================================
// rme_regfile.v  Core register file behind the APB bridge
// ============================================================================

module rme_regfile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         bus_req,
    input  wire         bus_write,
    input  wire [11:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire [3:0]   bus_strb,
    output wire         bus_ack,
    output wire [31:0]  bus_rdata,
    output wire         bus_slverr,
    input  wire         preset_n,
    output wire         core_reset_status,

    input  wire         stream_error,
    input  wire         busy,
    input  wire         held,
    input  wire [15:0]  map_period,
    input  wire [15:0]  map_count,
    input  wire         rec_fire,
    input  wire         rec_error,

    output wire         pause,
    output wire         irq_level,
    output wire [255:0] cfg_window,
    output wire [15:0]  cfg_influence,
    output wire [15:0]  cfg_penalty
);

    localparam [31:0] ID_VALUE = 32'h524D_4501;

    // ------------------------------------------------------------------------
    // Reset status
    // ------------------------------------------------------------------------

    // Held for 20 cycles after reset, so that even a short core reset spans
    // three pclk periods at the bridge.
    reg [4:0] reset_count;
    reg       reset_status;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_count <= 5'd20;
            reset_status <= 1'b1;
        end else begin
            reset_status <= (reset_count != 5'd0);
            if (reset_count != 5'd0) begin
                reset_count <= reset_count - 5'd1;
            end
        end
    end

    assign core_reset_status = reset_status;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire request;
    wire apb_running;

    rme_sync u_sync_req (
        .clk (clk),
        .d   (bus_req),
        .q   (request)
    );

    rme_sync u_sync_preset (
        .clk (clk),
        .d   (preset_n),
        .q   (apb_running)
    );

    // A request is served only if it rose after the core saw it low, with the
    // APB side out of reset and the core's reset status clear. A request left
    // high across either reset is never served, so nothing is replayed, and
    // one that the bridge refuses for a core reset is never served late.
    reg  armed;
    reg  ack;
    wire access;

    assign access = request & armed & apb_running & !ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            ack <= 1'b0;
        end else begin
            if (!apb_running | access) begin
                armed <= 1'b0;
            end else if (!request & !reset_status) begin
                armed <= 1'b1;
            end
            if (access) begin
                ack <= 1'b1;
            end else if (!request) begin
                ack <= 1'b0;
            end
        end
    end

    assign bus_ack = ack;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [9:0]  word;
    wire        select_id;
    wire        select_ctrl;
    wire        select_status;
    wire        select_period;
    wire        select_records;
    wire        select_influence;
    wire        select_penalty;
    wire        select_window;
    wire [3:0]  window_index;
    wire        mapped;
    wire        write_access;

    assign word = bus_addr[11:2];
    assign select_id = (word == 10'h000);
    assign select_ctrl = (word == 10'h001);
    assign select_status = (word == 10'h002);
    assign select_period = (word == 10'h003);
    assign select_records = (word == 10'h004);
    assign select_influence = (word == 10'h005);
    assign select_penalty = (word == 10'h006);
    assign select_window = (word[9:4] == 6'h01);
    assign window_index = word[3:0];
    assign mapped = select_id | select_ctrl | select_status | select_period
                  | select_records | select_influence | select_penalty | select_window;
    assign write_access = access & bus_write;

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    reg  pause_bit;
    reg  irq_enable;
    reg  error;
    reg  irq_line;
    wire error_clear;

    assign error_clear = write_access & select_status & bus_strb[0] & bus_wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            pause_bit <= 1'b0;
            irq_enable <= 1'b0;
            error <= 1'b0;
            irq_line <= 1'b0;
        end else begin
            if (write_access & select_ctrl & bus_strb[0]) begin
                pause_bit <= bus_wdata[0];
                irq_enable <= bus_wdata[1];
            end
            error <= stream_error | (error & !error_clear);
            irq_line <= irq_enable & error;
        end
    end

    assign pause = pause_bit;
    assign irq_level = irq_line;

    // ------------------------------------------------------------------------
    // Record counters
    // ------------------------------------------------------------------------

    // rec_fire follows m_res_tready combinationally, so it is registered
    // before the counters to keep the port path short.
    reg record_fired;
    reg record_flagged;

    always @(posedge clk) begin
        if (!rst_n) begin
            record_fired <= 1'b0;
            record_flagged <= 1'b0;
        end else begin
            record_fired <= rec_fire;
            record_flagged <= rec_fire & rec_error;
        end
    end

    wire count_clk;

    reg [15:0] records_sent;
    reg [15:0] records_flagged;

    rme_clock_gate u_cg_records (
        .clk         (clk),
        .enable      (record_fired | !rst_n),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            records_sent <= 16'd0;
            records_flagged <= 16'd0;
        end else begin
            records_sent <= records_sent + 16'd1;
            if (record_flagged) begin
                records_flagged <= records_flagged + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // One clock gate per byte, since PSTRB masks writes by byte. The 16 window
    // entries are registers 0 to 15, influence 16 and penalty 17.
    wire [17:0]  config_select;
    wire [287:0] config_reset;
    wire [287:0] config_value;

    assign config_select = {select_penalty, select_influence, {16{select_window}} & (16'd1 << window_index)};
    assign config_reset = {16'hFFFF, 16'h0000, {16{16'hFFFF}}};

    genvar entry;
    genvar lane;

    generate
        for (entry = 0; entry < 18; entry = entry + 1) begin : g_config
            for (lane = 0; lane < 2; lane = lane + 1) begin : g_byte
                wire       byte_write;
                wire       byte_clk;
                reg  [7:0] value;

                assign byte_write = write_access & config_select[entry] & bus_strb[lane];

                rme_clock_gate u_cg_byte (
                    .clk         (clk),
                    .enable      (byte_write | !rst_n),
                    .test_enable (scan_en),
                    .gclk        (byte_clk)
                );

                always @(posedge byte_clk) begin
                    if (!rst_n) begin
                        value <= config_reset[16 * entry + 8 * lane +: 8];
                    end else begin
                        value <= bus_wdata[8 * lane +: 8];
                    end
                end

                assign config_value[16 * entry + 8 * lane +: 8] = value;
            end
        end
    endgenerate

    assign cfg_window = config_value[255:0];
    assign cfg_influence = config_value[271:256];
    assign cfg_penalty = config_value[287:272];

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (select_id) begin
            read_value = ID_VALUE;
        end
        if (select_ctrl) begin
            read_value = {30'd0, irq_enable, pause_bit};
        end
        if (select_status) begin
            read_value = {29'd0, held, busy, error};
        end
        if (select_period) begin
            read_value = {map_count, map_period};
        end
        if (select_records) begin
            read_value = {records_flagged, records_sent};
        end
        if (select_influence) begin
            read_value = {16'd0, cfg_influence};
        end
        if (select_penalty) begin
            read_value = {16'd0, cfg_penalty};
        end
        if (select_window) begin
            read_value = {16'd0, config_value[16 * window_index +: 16]};
        end
    end

    wire read_clk;

    reg [31:0] rdata;
    reg        slverr;

    rme_clock_gate u_cg_rdata (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        rdata <= bus_write ? 32'd0 : read_value;
    end

    // The error bit, like the read data, has no reset. An access performed
    // in the cycles before a core reset acts can still be completed by the
    // bridge, which must then see its own outcome.
    always @(posedge read_clk) begin
        slverr <= !mapped;
    end

    assign bus_rdata = rdata;
    assign bus_slverr = slverr;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire shift_window;
    rme_shift_window u_shift_window (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .window(shift_window));

    // No access is performed while the reset status is set, so one that the
    // bridge refuses for a core reset has had no effect.
    a_access_reset: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || shift_window) !(access && reset_status));
`endif

endmodule
