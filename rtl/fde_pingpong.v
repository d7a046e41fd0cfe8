// ============================================================================
// fde_pingpong.v
// Ping-pong sample buffer, two halves of four banks
// ============================================================================

module fde_pingpong (
    input  wire         clk,
    input  wire         engine_half,

    // engine half
    input  wire [3:0]   eng_rd_en,
    input  wire [27:0]  eng_rd_row,
    output wire [255:0] eng_rd_data,
    input  wire [3:0]   eng_wr_en,
    input  wire [27:0]  eng_wr_row,
    input  wire [255:0] eng_wr_data,

    // other half, readout
    input  wire         out_rd_en,
    input  wire [1:0]   out_rd_bank,
    input  wire [6:0]   out_rd_row,
    output wire [63:0]  out_rd_data,

    // other half, fill and load
    input  wire         in_wr_en,
    input  wire [1:0]   in_wr_bank,
    input  wire [6:0]   in_wr_row,
    input  wire [63:0]  in_wr_data,
    input  wire [63:0]  in_wr_mask
);

    wire [511:0] bank_rd_data;

    reg  [2:0]   out_select;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bank
            localparam integer HALF = index / 4;
            localparam integer BANK = index % 4;

            wire        engine_owned;
            wire        rd_en;
            wire [6:0]  rd_row;
            wire        wr_en;
            wire [6:0]  wr_row;
            wire [63:0] wr_data;
            wire [63:0] wr_mask;

            assign engine_owned = (engine_half == HALF[0]);

            assign rd_en   = engine_owned ? eng_rd_en[BANK] : (out_rd_en & (out_rd_bank == BANK[1:0]));
            assign rd_row  = engine_owned ? eng_rd_row[7 * BANK +: 7] : out_rd_row;
            assign wr_en   = engine_owned ? eng_wr_en[BANK] : (in_wr_en & (in_wr_bank == BANK[1:0]));
            assign wr_row  = engine_owned ? eng_wr_row[7 * BANK +: 7] : in_wr_row;
            assign wr_data = engine_owned ? eng_wr_data[64 * BANK +: 64] : in_wr_data;
            assign wr_mask = engine_owned ? {64{1'b1}} : in_wr_mask;

            fde_sram_1r1w_128x64 u_bank (
                .clk     (clk),
                .rd_en   (rd_en),
                .rd_row  (rd_row),
                .rd_data (bank_rd_data[64 * index +: 64]),
                .wr_en   (wr_en),
                .wr_row  (wr_row),
                .wr_data (wr_data),
                .wr_mask (wr_mask)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data steering
    // ------------------------------------------------------------------------

    // The engine never reads across a change of engine_half, so its data
    // select needs no register.
    assign eng_rd_data = engine_half ? bank_rd_data[511:256] : bank_rd_data[255:0];

    // Bank data holds between reads, so the select follows the last read.
    always @(posedge clk) begin
        if (out_rd_en) begin
            out_select <= {~engine_half, out_rd_bank};
        end
    end

    assign out_rd_data = bank_rd_data[64 * out_select +: 64];

endmodule
