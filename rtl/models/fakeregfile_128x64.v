// ============================================================================
// fakeregfile_128x64.v
// Behavioral model of the 128x64 1R1W register file
// ============================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    integer row;

    // Read port
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= mem[raddr_in];
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

    // Write port
    // An unknown enable or address corrupts the whole array, so that a
    // control fault cannot pass unseen.
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (row = 0; row < 128; row = row + 1) begin
                mem[row] <= {64{1'bx}};
            end
        end
    end

endmodule
