// ============================================================================
// fde_booth16.v
// Radix-4 Booth multiplier reduced to carry-save rows
// ============================================================================

module fde_booth16 #(
    parameter B_WIDTH   = 16,
    parameter OUT_WIDTH = 34,
    parameter OFFSET    = 0
) (
    input  wire [15:0]          multiplier,
    input  wire                 negate,
    input  wire [B_WIDTH-1:0]   multiplicand,
    output wire [OUT_WIDTH-1:0] sum,
    output wire [OUT_WIDTH-1:0] carry
);

    // sum + carry = (negate ? -multiplier : multiplier) * multiplicand + OFFSET,
    // modulo 2^OUT_WIDTH. Each row's sign extension is replaced by its
    // inverted sign bit and one constant row. The last digit's negate bit
    // shares bit 14 of the constant row, which needs B_WIDTH >= 15 and
    // OFFSET a multiple of 2^15.

    localparam [63:0]          SIGN_SUM = 64'd21845 << B_WIDTH;
    localparam [OUT_WIDTH-1:0] CONSTANT = OFFSET - SIGN_SUM;
    localparam                 PAD      = OUT_WIDTH - B_WIDTH - 1;

    wire [B_WIDTH:0]         extended;
    wire [B_WIDTH:0]         doubled;
    wire [7:0]               digit_negative;
    wire [9*OUT_WIDTH-1:0]   rows;

    assign extended = {multiplicand[B_WIDTH-1], multiplicand};
    assign doubled  = {multiplicand, 1'b0};

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    genvar digit;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            wire                 high;
            wire                 middle;
            wire                 low;
            wire                 one;
            wire                 two;
            wire [B_WIDTH:0]     chosen;
            wire [B_WIDTH:0]     partial;
            wire [OUT_WIDTH-1:0] placed;

            assign high   = multiplier[2*digit+1];
            assign middle = multiplier[2*digit];

            if (digit == 0) begin : g_first
                assign low = 1'b0;
            end else begin : g_next
                assign low = multiplier[2*digit-1];
            end

            assign one = middle ^ low;
            assign two = (high & ~middle & ~low) | (~high & middle & low);

            assign digit_negative[digit] = high ^ negate;

            assign chosen  = ({(B_WIDTH+1){one}} & extended) | ({(B_WIDTH+1){two}} & doubled);
            assign partial = chosen ^ {(B_WIDTH+1){digit_negative[digit]}};

            assign placed = {{PAD{1'b0}}, ~partial[B_WIDTH], partial[B_WIDTH-1:0]} << (2*digit);

            if (digit == 0) begin : g_row_first
                assign rows[OUT_WIDTH-1:0] = placed;
            end else begin : g_row_next
                assign rows[OUT_WIDTH*digit +: OUT_WIDTH] = placed | ({{(OUT_WIDTH-1){1'b0}}, digit_negative[digit-1]} << (2*digit-2));
            end
        end
    endgenerate

    assign rows[OUT_WIDTH*8 +: OUT_WIDTH] = CONSTANT | ({{(OUT_WIDTH-1){1'b0}}, digit_negative[7]} << 14);

    // ------------------------------------------------------------------------
    // Reduction tree, nine rows to two in four levels
    // ------------------------------------------------------------------------

    wire [OUT_WIDTH-1:0] sum_a;
    wire [OUT_WIDTH-1:0] carry_a;
    wire [OUT_WIDTH-1:0] sum_b;
    wire [OUT_WIDTH-1:0] carry_b;
    wire [OUT_WIDTH-1:0] sum_c;
    wire [OUT_WIDTH-1:0] carry_c;
    wire [OUT_WIDTH-1:0] sum_d;
    wire [OUT_WIDTH-1:0] carry_d;
    wire [OUT_WIDTH-1:0] sum_e;
    wire [OUT_WIDTH-1:0] carry_e;
    wire [OUT_WIDTH-1:0] sum_f;
    wire [OUT_WIDTH-1:0] carry_f;

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level1_a (
        .a     (rows[OUT_WIDTH*0 +: OUT_WIDTH]),
        .b     (rows[OUT_WIDTH*1 +: OUT_WIDTH]),
        .c     (rows[OUT_WIDTH*2 +: OUT_WIDTH]),
        .sum   (sum_a),
        .carry (carry_a)
    );

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level1_b (
        .a     (rows[OUT_WIDTH*3 +: OUT_WIDTH]),
        .b     (rows[OUT_WIDTH*4 +: OUT_WIDTH]),
        .c     (rows[OUT_WIDTH*5 +: OUT_WIDTH]),
        .sum   (sum_b),
        .carry (carry_b)
    );

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level1_c (
        .a     (rows[OUT_WIDTH*6 +: OUT_WIDTH]),
        .b     (rows[OUT_WIDTH*7 +: OUT_WIDTH]),
        .c     (rows[OUT_WIDTH*8 +: OUT_WIDTH]),
        .sum   (sum_c),
        .carry (carry_c)
    );

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level2_a (
        .a     (sum_a),
        .b     (carry_a),
        .c     (sum_b),
        .sum   (sum_d),
        .carry (carry_d)
    );

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level2_b (
        .a     (carry_b),
        .b     (sum_c),
        .c     (carry_c),
        .sum   (sum_e),
        .carry (carry_e)
    );

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level3 (
        .a     (sum_d),
        .b     (carry_d),
        .c     (sum_e),
        .sum   (sum_f),
        .carry (carry_f)
    );

    fde_carry_save #(.WIDTH(OUT_WIDTH)) u_level4 (
        .a     (sum_f),
        .b     (carry_f),
        .c     (carry_e),
        .sum   (sum),
        .carry (carry)
    );

endmodule
