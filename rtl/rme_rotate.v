// ============================================================================
// rme_rotate.v  Feeder to tile feed bus rotation
// ============================================================================

module rme_rotate (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Feed fields of the step, depth 1
    input  wire         valid1,
    input  wire         half1,
    input  wire [2:0]   phase1,

    // Feeder chunks, feeder k in bits 64k+63:64k
    input  wire [511:0] chunk,

    // Tile feed buses, tile t in bits 64t+63:64t
    output wire [511:0] tile_data,
    output wire         tile_valid,
    output wire [7:0]   tile_row
);

    // ------------------------------------------------------------------------
    // Rotation selects, depth 2 and 3
    // ------------------------------------------------------------------------

    // Tiles 0..3 take row p = half and tiles 4..7 row p = !half. Tile t then
    // reads feeder (2t + p + phase) mod 8, so two one-hot rotations serve
    // all eight tiles. The rotation phase + p is at most 6, so each select
    // has seven bits and each tile seven sources.
    reg       valid2;
    reg       half2;
    reg [2:0] phase2;
    reg       valid3;
    reg       half3;
    reg [6:0] select_low3;
    reg [6:0] select_high3;

    wire [2:0] shift_low  = phase2 + {2'd0, half2};
    wire [2:0] shift_high = phase2 + {2'd0, ~half2};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    always @(posedge clk) begin
        half2        <= half1;
        phase2       <= phase1;
        half3        <= half2;
        select_low3  <= 7'b000_0001 << shift_low;
        select_high3 <= 7'b000_0001 << shift_high;
    end

    // ------------------------------------------------------------------------
    // Tile multiplexers
    // ------------------------------------------------------------------------

    genvar t;
    genvar k;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile
            wire [7:0]  select = (t < 4) ? {1'b0, select_low3} : {1'b0, select_high3};
            wire [63:0] term [0:7];
            for (k = 0; k < 8; k = k + 1) begin : g_source
                if ((k - 2 * t + 16) % 8 == 7) begin : g_unused
                    assign term[k] = 64'd0;
                end else begin : g_used
                    assign term[k] = {64{select[(k - 2 * t + 16) % 8]}} & chunk[64 * k +: 64];
                end
            end
            assign tile_data[64 * t +: 64] = term[0] | term[1] | term[2] | term[3]
                                           | term[4] | term[5] | term[6] | term[7];
            assign tile_row[t] = (t < 4) ? half3 : ~half3;
        end
    endgenerate

    assign tile_valid = valid3;

endmodule
