// ============================================================================
// rme_clock_gate.v    Integrated clock gate with test enable
// ============================================================================

module rme_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    ICGx1_ASAP7_75t_L u_icg (
        .GCLK (gclk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
