// ============================================================================
// fakeram7_128x64.v
// Behavioral model of the 128x64 single-port SRAM
// ============================================================================

module fakeram7_128x64 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [6:0]   addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:127];

    integer row;

    // An unknown control or address corrupts the read data or the whole
    // array, so that a control fault cannot pass unseen.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            rd_out <= {64{1'bx}};
            for (row = 0; row < 128; row = row + 1) begin
                mem[row] <= {64{1'bx}};
            end
        end
    end

endmodule
