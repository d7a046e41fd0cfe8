// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Behavioral clock gate for the engine testbench
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    // Latch transparent while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
