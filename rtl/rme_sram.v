// ============================================================================
// rme_sram.v  Wrapper for one 256x256 bank macro
// ============================================================================

module rme_sram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

    // The macro's view charges every clock edge, enabled or not, so its
    // clock only runs on the edges that read or write.
    wire ram_clk;

    rme_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce_in),
        .test_enable (scan_en),
        .gclk        (ram_clk)
    );

    fakeram7_256x256 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (ram_clk),
        .ce_in   (ce_in)
    );

endmodule
