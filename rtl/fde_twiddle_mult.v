// ============================================================================
// fde_twiddle_mult.v
// Complex twiddle multiplier, three pipeline stages
// ============================================================================

module fde_twiddle_mult (
    input  wire        clk,
    input  wire [17:0] value_real,
    input  wire [17:0] value_imag,
    input  wire [47:0] twiddle,
    output wire [20:0] product_real,
    output wire [20:0] product_imag
);

    // Booth digits of the cosine and of the signed sine term
    wire [7:0] cos_one;
    wire [7:0] cos_two;
    wire [7:0] cos_neg;
    wire [7:0] sin_one;
    wire [7:0] sin_two;
    wire [7:0] sin_neg;

    assign cos_one = twiddle[7:0];
    assign cos_two = twiddle[15:8];
    assign cos_neg = twiddle[23:16];
    assign sin_one = twiddle[31:24];
    assign sin_two = twiddle[39:32];
    assign sin_neg = twiddle[47:40];

    // Real part: re * cos + im * sin
    fde_booth_dot u_real (
        .clk        (clk),
        .first      (value_real),
        .first_one  (cos_one),
        .first_two  (cos_two),
        .first_neg  (cos_neg),
        .second     (value_imag),
        .second_one (sin_one),
        .second_two (sin_two),
        .second_neg (sin_neg),
        .product    (product_real)
    );

    // Imaginary part: im * cos - re * sin
    fde_booth_dot u_imag (
        .clk        (clk),
        .first      (value_imag),
        .first_one  (cos_one),
        .first_two  (cos_two),
        .first_neg  (cos_neg),
        .second     (value_real),
        .second_one (sin_one),
        .second_two (sin_two),
        .second_neg (~sin_neg),
        .product    (product_imag)
    );

endmodule
