// ============================================================================
// fde_combiner_sum.v
// Masked sum of four partition terms and a staging value
// ============================================================================

module fde_combiner_sum (
    input  wire [3:0]   mask,
    input  wire         staging,
    input  wire [191:0] bin_data,
    input  wire [31:0]  staging_value,
    output wire [53:0]  sum
);

    genvar part;

    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire [26:0] term0;
            wire [26:0] term1;
            wire [26:0] term2;
            wire [26:0] term3;
            wire [26:0] stage;
            wire [26:0] sum_a;
            wire [26:0] carry_a;
            wire [26:0] sum_b;
            wire [26:0] carry_b;
            wire [26:0] sum_c;
            wire [26:0] carry_c;

            // part 0 is the real term at [23:0], part 1 the imaginary at [47:24]
            assign term0 = {27{mask[0]}} & {{3{bin_data[24*part + 23]}},       bin_data[24*part +: 24]};
            assign term1 = {27{mask[1]}} & {{3{bin_data[48 + 24*part + 23]}},  bin_data[48 + 24*part +: 24]};
            assign term2 = {27{mask[2]}} & {{3{bin_data[96 + 24*part + 23]}},  bin_data[96 + 24*part +: 24]};
            assign term3 = {27{mask[3]}} & {{3{bin_data[144 + 24*part + 23]}}, bin_data[144 + 24*part +: 24]};

            // the staging value is Q2.13, six bits above the terms' Q5.19
            assign stage = {27{staging}} & {{5{staging_value[16*part + 15]}}, staging_value[16*part +: 16], 6'd0};

            fde_carry_save #(.WIDTH(27)) u_level1 (
                .a     (term0),
                .b     (term1),
                .c     (term2),
                .sum   (sum_a),
                .carry (carry_a)
            );

            fde_carry_save #(.WIDTH(27)) u_level2 (
                .a     (sum_a),
                .b     (carry_a),
                .c     (term3),
                .sum   (sum_b),
                .carry (carry_b)
            );

            fde_carry_save #(.WIDTH(27)) u_level3 (
                .a     (sum_b),
                .b     (carry_b),
                .c     (stage),
                .sum   (sum_c),
                .carry (carry_c)
            );

            assign sum[27*part +: 27] = sum_c + carry_c;
        end
    endgenerate

endmodule
