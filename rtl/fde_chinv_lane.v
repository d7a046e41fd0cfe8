// ============================================================================
// fde_chinv_lane.v
// One channel-inverse lane, one bin per eight cycles
// ============================================================================

module fde_chinv_lane (
    input  wire         clk_core,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [2:0]   phase,
    input  wire [127:0] bin_h,
    input  wire [31:0]  noise_var,
    input  wire [3:0]   est_shift,
    output wire [103:0] mu,
    output wire [5:0]   f
);

    // A bin issued at lane cycle 0 has its estimates read at cycle 0 (power
    // sum) and cycle 19 (conjugate product). Cycles 2 to 11 square and sum,
    // cycle 12 normalizes, 13 to 20 divide, 21 to 29 multiply and round, and
    // the eight results and f are complete in cycle 30. Every stage holds a
    // bin for exactly eight cycles, so one phase decode serves all bins.

    wire lane_clk;

    fde_clock_gate u_gate (
        .clk     (clk_core),
        .reset   (reset),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Phase decode, registered for its fanout
    // ------------------------------------------------------------------------

    // The gate opens in phase 0 of a bin's first frame, so these flops are
    // valid from phase 1 on, before their first use.
    reg load_power;
    reg load_stage;
    reg first_step;
    reg conjugate;

    always @(posedge lane_clk) begin
        load_power <= (phase == 3'd0);
        load_stage <= (phase == 3'd3);
        first_step <= (phase == 3'd4);
        conjugate  <= phase[0];
    end

    // ------------------------------------------------------------------------
    // Power sum: eight squares plus the noise variance
    // ------------------------------------------------------------------------

    reg  [127:0] power_h;
    reg  [30:0]  square_sum;
    reg  [30:0]  square_carry;
    reg  [30:0]  square;
    reg  [33:0]  power;

    wire [30:0]  square_sum_next;
    wire [30:0]  square_carry_next;
    wire [33:0]  power_base;

    always @(posedge lane_clk) begin
        if (load_power) begin
            power_h <= bin_h;
        end else begin
            power_h <= {16'd0, power_h[127:16]};
        end
    end

    // A square is below 2^31, so 31 bits of the rows are enough.
    fde_booth16 #(
        .B_WIDTH   (16),
        .OUT_WIDTH (31),
        .OFFSET    (0)
    ) u_square (
        .multiplier   (power_h[15:0]),
        .negate       (1'b0),
        .multiplicand (power_h[15:0]),
        .sum          (square_sum_next),
        .carry        (square_carry_next)
    );

    always @(posedge lane_clk) begin
        square_sum   <= square_sum_next;
        square_carry <= square_carry_next;
        square       <= square_sum + square_carry;
    end

    assign power_base = load_stage ? {2'b00, noise_var} : power;

    always @(posedge lane_clk) begin
        power <= power_base + {3'b000, square};
    end

    // ------------------------------------------------------------------------
    // Normalize to 2^15 <= m < 2^16
    // ------------------------------------------------------------------------

    wire [33:0] shift_32;
    wire [33:0] shift_16;
    wire [33:0] shift_8;
    wire [33:0] shift_4;
    wire [33:0] shift_2;
    wire [33:0] shift_1;
    wire [5:0]  lead;

    assign lead[5] = ~|power[33:2];
    assign shift_32 = lead[5] ? {power[1:0], 32'd0} : power;
    assign lead[4] = ~|shift_32[33:18];
    assign shift_16 = lead[4] ? {shift_32[17:0], 16'd0} : shift_32;
    assign lead[3] = ~|shift_16[33:26];
    assign shift_8 = lead[3] ? {shift_16[25:0], 8'd0} : shift_16;
    assign lead[2] = ~|shift_8[33:30];
    assign shift_4 = lead[2] ? {shift_8[29:0], 4'd0} : shift_8;
    assign lead[1] = ~|shift_4[33:32];
    assign shift_2 = lead[1] ? {shift_4[31:0], 2'd0} : shift_4;
    assign lead[0] = ~shift_2[33];
    assign shift_1 = lead[0] ? {shift_2[32:0], 1'b0} : shift_2;

    reg  [15:0] divisor;
    reg  [5:0]  leading_zeros;
    reg         power_zero;

    always @(posedge lane_clk) begin
        if (load_stage) begin
            divisor       <= shift_1[33:18];
            leading_zeros <= lead;
            power_zero    <= ~|power;
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal floor((2^31 - 1) / m), two quotient bits a cycle
    // ------------------------------------------------------------------------

    reg  [15:0] remainder;
    reg  [13:0] quotient;
    reg  [17:0] divisor_three;

    wire [17:0] three_next;
    wire        first_three;
    wire [15:0] first_remainder;
    wire [17:0] trial;
    wire [18:0] less_one;
    wire [18:0] less_two;
    wire [18:0] less_three;
    wire        take_one;
    wire        take_two;
    wire        take_three;
    wire [1:0]  digit;
    wire [15:0] remainder_next;

    // The dividend's bits are all ones, so every step shifts in two ones.
    // The first step starts from 2^17 - 1, which leaves ~3m or ~2m, and
    // forms 3m for the later steps.
    assign three_next      = {2'b00, divisor} + {1'b0, divisor, 1'b0};
    assign first_three     = (divisor <= 16'd43690);
    assign first_remainder = first_three ? ~three_next[15:0] : {~divisor[14:0], 1'b1};

    assign trial = {remainder, 2'b11};

    assign less_one   = {1'b0, trial} - {3'b000, divisor};
    assign less_two   = {1'b0, trial} - {2'b00, divisor, 1'b0};
    assign less_three = {1'b0, trial} - {1'b0, divisor_three};

    assign take_three = ~less_three[18];
    assign take_two   = ~less_two[18];
    assign take_one   = ~less_one[18];

    assign digit[1] = take_two;
    assign digit[0] = take_three | (take_one & ~take_two);

    assign remainder_next = take_three ? less_three[15:0] :
                            take_two   ? less_two[15:0] :
                            take_one   ? less_one[15:0] :
                                         trial[15:0];

    always @(posedge lane_clk) begin
        if (first_step) begin
            divisor_three <= three_next;
            remainder     <= first_remainder;
            quotient      <= {quotient[11:0], 1'b1, first_three};
        end else begin
            remainder     <= remainder_next;
            quotient      <= {quotient[11:0], digit};
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal and exponent for the product stage
    // ------------------------------------------------------------------------

    reg  [15:0]  reciprocal;
    reg  [5:0]   exponent;
    reg  [127:0] product_h;

    // A zero sum means every estimate is zero, so the products are zero
    // whatever the reciprocal; only f needs forcing.
    always @(posedge lane_clk) begin
        if (load_stage) begin
            reciprocal <= {quotient, digit};
            if (power_zero) begin
                exponent <= 6'd0;
            end else begin
                exponent <= 6'd33 + {2'b00, est_shift} - leading_zeros;
            end
        end
    end

    always @(posedge lane_clk) begin
        if (load_stage) begin
            product_h <= bin_h;
        end else begin
            product_h <= {16'd0, product_h[127:16]};
        end
    end

    // ------------------------------------------------------------------------
    // Weights: hi * r and -hq * r, rounded by 2^19, saturated to 13 bits
    // ------------------------------------------------------------------------

    reg  [32:0]  product_sum;
    reg  [32:0]  product_carry;
    reg  [103:0] weights;
    reg  [5:0]   weight_exponent;

    wire [32:0]  product_sum_next;
    wire [32:0]  product_carry_next;
    wire [32:0]  rounded;
    wire [12:0]  weight;

    // Every second product takes the quadrature part, which enters conjugated.
    fde_booth16 #(
        .B_WIDTH   (17),
        .OUT_WIDTH (33),
        .OFFSET    (262144)
    ) u_product (
        .multiplier   (product_h[15:0]),
        .negate       (conjugate),
        .multiplicand ({1'b0, reciprocal}),
        .sum          (product_sum_next),
        .carry        (product_carry_next)
    );

    always @(posedge lane_clk) begin
        product_sum   <= product_sum_next;
        product_carry <= product_carry_next;
    end

    assign rounded = product_sum + product_carry;

    // After rounding the product lies in [-4096, 4096], so only the upper
    // bound needs a clamp.
    assign weight = (~rounded[32] & rounded[31]) ? 13'h0fff : rounded[31:19];

    always @(posedge lane_clk) begin
        weights <= {weight, weights[103:13]};
    end

    always @(posedge lane_clk) begin
        if (load_stage) begin
            weight_exponent <= exponent;
        end
    end

    assign mu = weights;
    assign f  = weight_exponent;

endmodule
