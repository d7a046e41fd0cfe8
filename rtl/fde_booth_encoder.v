// ============================================================================
// fde_booth_encoder.v
// Radix-4 Booth recoding of a 16-bit multiplier
// ============================================================================

module fde_booth_encoder (
    input  wire [15:0] value,
    input  wire        negate,
    output wire [7:0]  one,
    output wire [7:0]  two,
    output wire [7:0]  neg
);

    wire [16:0] bits;

    assign bits = {value, 1'b0};

    // Negating every digit recodes the negated value, so the twiddle sign
    // costs no adder.
    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            wire high;
            wire middle;
            wire low;

            assign high   = bits[2 * digit + 2];
            assign middle = bits[2 * digit + 1];
            assign low    = bits[2 * digit];

            assign one[digit] = middle ^ low;
            assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
            assign neg[digit] = high ^ negate;
        end
    endgenerate

endmodule
