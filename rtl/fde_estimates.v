// ============================================================================
// fde_estimates.v
// Channel estimate buffers, one per antenna
// ============================================================================

module fde_estimates (
    input  wire         clk_core,
    input  wire         reset,

    // estimate port
    input  wire         est_valid,
    output wire         est_ready,
    input  wire [1:0]   est_antenna,
    input  wire [7:0]   est_addr,
    input  wire [127:0] est_data,

    // channel-inverse read port
    input  wire         rd_en,
    input  wire [7:0]   rd_addr,
    output wire [511:0] rd_data
);

    wire       write;
    wire [7:0] addr;

    // A read takes the cycle, so the port is not ready while one is made.
    assign est_ready = ~reset & ~rd_en;
    assign write     = est_valid & est_ready;
    assign addr      = rd_en ? rd_addr : est_addr;

    genvar antenna;

    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_antenna
            wire enable;

            assign enable = rd_en | (write & (est_antenna == antenna));

            fde_sram_sp_256x128 u_sram (
                .clk     (clk_core),
                .en      (enable),
                .we      (~rd_en),
                .addr    (addr),
                .wr_data (est_data),
                .rd_data (rd_data[128*antenna +: 128])
            );
        end
    endgenerate

endmodule
