// ============================================================================
// fde_sram_sp_256x128.v
// Weight, estimate or staging store, 256x128 single-port SRAM
// ============================================================================

module fde_sram_sp_256x128 (
    input  wire         clk,
    input  wire         en,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wr_data,
    output wire [127:0] rd_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
