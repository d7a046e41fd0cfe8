// ============================================================================
// fde_booth_row.v
// Booth partial product row with inverted sign bit
// ============================================================================

module fde_booth_row (
    input  wire [17:0] multiplicand,
    input  wire        one,
    input  wire        two,
    input  wire        neg,
    output wire [18:0] row
);

    wire [18:0] selected;
    wire [18:0] inverted;

    assign selected = ({19{one}} & {multiplicand[17], multiplicand})
                    | ({19{two}} & {multiplicand, 1'b0});
    assign inverted = selected ^ {19{neg}};

    // The inverted sign bit replaces sign extension; the tree adds the
    // matching constant.
    assign row = {~inverted[18], inverted[17:0]};

endmodule
