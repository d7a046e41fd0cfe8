// ============================================================================
// fde_combiner_sum.v
// Masked sum of four partition terms
// ============================================================================

module fde_combiner_sum (
    input  wire [3:0]   mask,
    input  wire [191:0] bin_data,
    output wire [51:0]  sum
);

    genvar part;

    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire [25:0] term0;
            wire [25:0] term1;
            wire [25:0] term2;
            wire [25:0] term3;
            wire [25:0] sum_a;
            wire [25:0] carry_a;
            wire [25:0] sum_b;
            wire [25:0] carry_b;

            // part 0 is the real term at [23:0], part 1 the imaginary at [47:24]
            assign term0 = {26{mask[0]}} & {{2{bin_data[24*part + 23]}},       bin_data[24*part +: 24]};
            assign term1 = {26{mask[1]}} & {{2{bin_data[48 + 24*part + 23]}},  bin_data[48 + 24*part +: 24]};
            assign term2 = {26{mask[2]}} & {{2{bin_data[96 + 24*part + 23]}},  bin_data[96 + 24*part +: 24]};
            assign term3 = {26{mask[3]}} & {{2{bin_data[144 + 24*part + 23]}}, bin_data[144 + 24*part +: 24]};

            fde_carry_save #(.WIDTH(26)) u_level1 (
                .a     (term0),
                .b     (term1),
                .c     (term2),
                .sum   (sum_a),
                .carry (carry_a)
            );

            fde_carry_save #(.WIDTH(26)) u_level2 (
                .a     (sum_a),
                .b     (carry_a),
                .c     (term3),
                .sum   (sum_b),
                .carry (carry_b)
            );

            assign sum[26*part +: 26] = sum_b + carry_b;
        end
    endgenerate

endmodule
