// ============================================================================
// fde_bank_map.v
// Sample buffer bank and row of an address
// ============================================================================

module fde_bank_map (
    input  wire [9:0] address,
    output wire [1:0] bank,
    output wire [6:0] row
);

    wire [8:0] word;

    assign word = address[9:1];

    // Even word bits select bank bit 0, odd word bits bank bit 1
    assign bank[0] = word[0] ^ word[2] ^ word[4] ^ word[6] ^ word[8];
    assign bank[1] = word[1] ^ word[3] ^ word[5] ^ word[7];
    assign row     = word[8:2];

endmodule
