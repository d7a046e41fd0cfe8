// ============================================================================
// fde_sram_1r1w_128x64.v
// Sample buffer bank, 128x64 1R1W register file
// ============================================================================

module fde_sram_1r1w_128x64 (
    input  wire        clk,
    input  wire        rd_en,
    input  wire [6:0]  rd_row,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_row,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_row),
        .rdata_out (rd_data),
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_row),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

endmodule
