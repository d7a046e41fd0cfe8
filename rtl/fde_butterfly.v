// ============================================================================
// fde_butterfly.v
// Radix-4 or dual radix-2 butterfly, two adder stages
// ============================================================================

module fde_butterfly (
    input  wire         clk,
    input  wire         inverse,
    input  wire         radix2,
    input  wire [127:0] samples,
    output reg  [143:0] sums
);

    // samples: input m at [32m+31:32m] = {Q, I}; sums: output m at
    // [36m+35:36m] = {Q, I}, 18 bits each

    // ------------------------------------------------------------------------
    // Cycle 3: first adder level
    // ------------------------------------------------------------------------

    wire [16:0] x_real [0:3];
    wire [16:0] x_imag [0:3];

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_input
            assign x_real[index] = {samples[32 * index + 15], samples[32 * index + 15:32 * index]};
            assign x_imag[index] = {samples[32 * index + 31], samples[32 * index + 31:32 * index + 16]};
        end
    endgenerate

    reg [16:0] a0_real;
    reg [16:0] a0_imag;
    reg [16:0] a1_real;
    reg [16:0] a1_imag;
    reg [16:0] a2_real;
    reg [16:0] a2_imag;
    reg [16:0] a3_real;
    reg [16:0] a3_imag;

    always @(posedge clk) begin
        a0_real <= x_real[0] + x_real[2];
        a0_imag <= x_imag[0] + x_imag[2];
        a1_real <= x_real[0] - x_real[2];
        a1_imag <= x_imag[0] - x_imag[2];
        a2_real <= x_real[1] + x_real[3];
        a2_imag <= x_imag[1] + x_imag[3];
        a3_real <= x_real[1] - x_real[3];
        a3_imag <= x_imag[1] - x_imag[3];
    end

    // ------------------------------------------------------------------------
    // Cycle 4: second adder level
    // ------------------------------------------------------------------------

    wire [17:0] b0_real;
    wire [17:0] b0_imag;
    wire [17:0] b1_real;
    wire [17:0] b1_imag;
    wire [17:0] b2_real;
    wire [17:0] b2_imag;
    wire [17:0] b3_real;
    wire [17:0] b3_imag;

    assign b0_real = {a0_real[16], a0_real};
    assign b0_imag = {a0_imag[16], a0_imag};
    assign b1_real = {a1_real[16], a1_real};
    assign b1_imag = {a1_imag[16], a1_imag};
    assign b2_real = {a2_real[16], a2_real};
    assign b2_imag = {a2_imag[16], a2_imag};
    assign b3_real = {a3_real[16], a3_real};
    assign b3_imag = {a3_imag[16], a3_imag};

    // Forward: y1 = a1 - j*a3, y3 = a1 + j*a3. Inverse swaps them.
    wire [17:0] plus_real;
    wire [17:0] plus_imag;
    wire [17:0] minus_real;
    wire [17:0] minus_imag;

    assign plus_real  = b1_real + b3_imag;
    assign plus_imag  = b1_imag - b3_real;
    assign minus_real = b1_real - b3_imag;
    assign minus_imag = b1_imag + b3_real;

    // The radix-2 pass holds two butterflies, (x0, x2) and (x1, x3), whose
    // results the first level already gives.
    always @(posedge clk) begin
        sums[17:0]    <= radix2 ? b0_real : b0_real + b2_real;
        sums[35:18]   <= radix2 ? b0_imag : b0_imag + b2_imag;
        sums[53:36]   <= radix2 ? b1_real : (inverse ? minus_real : plus_real);
        sums[71:54]   <= radix2 ? b1_imag : (inverse ? minus_imag : plus_imag);
        sums[89:72]   <= radix2 ? b2_real : b0_real - b2_real;
        sums[107:90]  <= radix2 ? b2_imag : b0_imag - b2_imag;
        sums[125:108] <= radix2 ? b3_real : (inverse ? plus_real : minus_real);
        sums[143:126] <= radix2 ? b3_imag : (inverse ? plus_imag : minus_imag);
    end

endmodule
