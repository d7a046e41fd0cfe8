// ============================================================================
// fde_clock_gate.v
// Integrated clock gate with test enable
// ============================================================================

module fde_clock_gate (
    input  wire clk,
    input  wire reset,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    wire gate_enable;

    // The gate stays open in reset, so that the registers behind it take
    // their synchronous reset.
    assign gate_enable = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .ENA  (gate_enable),
        .SE   (scan_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
