// ============================================================================
// fde_sram_sp_128x64.v
// Twiddle bank, 128x64 single-port SRAM
// ============================================================================

module fde_sram_sp_128x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
