// ============================================================================
// rme_sram.v  Wrapper for one 256x256 bank macro
// ============================================================================

module rme_sram (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

    fakeram7_256x256 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
