// ============================================================================
// rme_shift_window.v   assertion window from scan shift to reset
// ============================================================================

// Scan shift leaves every register undefined, and functional operation starts
// again only with a reset, so the design's assertions are off from the first
// edge with scan_en at 1 until the unit's reset has acted.
module rme_shift_window (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    output wire window
);

    reg shifted = 1'b0;

    always @(posedge clk) begin
        shifted <= scan_en === 1'b1 || (shifted && rst_n === 1'b1);
    end

    assign window = scan_en === 1'b1 || shifted;

endmodule
