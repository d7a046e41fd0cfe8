// ============================================================================
// fde_booth_dot.v
// Pipelined sum of two Booth products, rounded
// ============================================================================

module fde_booth_dot (
    input  wire        clk,
    input  wire [17:0] first,
    input  wire [7:0]  first_one,
    input  wire [7:0]  first_two,
    input  wire [7:0]  first_neg,
    input  wire [17:0] second,
    input  wire [7:0]  second_one,
    input  wire [7:0]  second_two,
    input  wire [7:0]  second_neg,
    output reg  [20:0] product
);

    // Sign-extension constant of the 16 rows plus the rounding bit 2^13,
    // modulo 2^35
    localparam [34:0] OFFSET = 35'h555582000;

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    wire [34:0] rows [0:17];
    wire [15:0] neg_sum;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_row
            wire [18:0] first_row;
            wire [18:0] second_row;

            fde_booth_row u_first (
                .multiplicand (first),
                .one          (first_one[digit]),
                .two          (first_two[digit]),
                .neg          (first_neg[digit]),
                .row          (first_row)
            );

            fde_booth_row u_second (
                .multiplicand (second),
                .one          (second_one[digit]),
                .two          (second_two[digit]),
                .neg          (second_neg[digit]),
                .row          (second_row)
            );

            assign rows[2 * digit + 1] = {16'd0, first_row} << (2 * digit);
            assign rows[2 * digit + 2] = {16'd0, second_row} << (2 * digit);

            // Two negate bits of equal weight
            assign neg_sum[2 * digit]     = first_neg[digit] ^ second_neg[digit];
            assign neg_sum[2 * digit + 1] = first_neg[digit] & second_neg[digit];
        end
    endgenerate

    assign rows[0]  = {19'd0, neg_sum};
    assign rows[17] = OFFSET;

    // ------------------------------------------------------------------------
    // Cycle 5: eighteen rows to six
    // ------------------------------------------------------------------------

    wire [34:0] level1 [0:11];
    wire [34:0] level2 [0:7];
    wire [34:0] level3 [0:5];

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_level1
            fde_carry_save #(.WIDTH(35)) u_csa (
                .a     (rows[3 * index]),
                .b     (rows[3 * index + 1]),
                .c     (rows[3 * index + 2]),
                .sum   (level1[2 * index]),
                .carry (level1[2 * index + 1])
            );
        end

        for (index = 0; index < 4; index = index + 1) begin : g_level2
            fde_carry_save #(.WIDTH(35)) u_csa (
                .a     (level1[3 * index]),
                .b     (level1[3 * index + 1]),
                .c     (level1[3 * index + 2]),
                .sum   (level2[2 * index]),
                .carry (level2[2 * index + 1])
            );
        end

        for (index = 0; index < 2; index = index + 1) begin : g_level3
            fde_carry_save #(.WIDTH(35)) u_csa (
                .a     (level2[3 * index]),
                .b     (level2[3 * index + 1]),
                .c     (level2[3 * index + 2]),
                .sum   (level3[2 * index]),
                .carry (level3[2 * index + 1])
            );
        end
    endgenerate

    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    reg [34:0] stage6 [0:5];

    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 6; slot = slot + 1) begin
            stage6[slot] <= level3[slot];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 6: six rows to two
    // ------------------------------------------------------------------------

    wire [34:0] level4 [0:3];
    wire [34:0] level5 [0:2];
    wire [34:0] level6 [0:1];

    fde_carry_save #(.WIDTH(35)) u_csa4a (
        .a     (stage6[0]),
        .b     (stage6[1]),
        .c     (stage6[2]),
        .sum   (level4[0]),
        .carry (level4[1])
    );

    fde_carry_save #(.WIDTH(35)) u_csa4b (
        .a     (stage6[3]),
        .b     (stage6[4]),
        .c     (stage6[5]),
        .sum   (level4[2]),
        .carry (level4[3])
    );

    fde_carry_save #(.WIDTH(35)) u_csa5 (
        .a     (level4[0]),
        .b     (level4[1]),
        .c     (level4[2]),
        .sum   (level5[0]),
        .carry (level5[1])
    );

    assign level5[2] = level4[3];

    fde_carry_save #(.WIDTH(35)) u_csa6 (
        .a     (level5[0]),
        .b     (level5[1]),
        .c     (level5[2]),
        .sum   (level6[0]),
        .carry (level6[1])
    );

    reg [34:0] stage7_sum;
    reg [34:0] stage7_carry;

    always @(posedge clk) begin
        stage7_sum   <= level6[0];
        stage7_carry <= level6[1];
    end

    // ------------------------------------------------------------------------
    // Cycle 7: final add
    // ------------------------------------------------------------------------

    wire [34:0] total;

    assign total = stage7_sum + stage7_carry;

    always @(posedge clk) begin
        product <= total[34:14];
    end

endmodule
