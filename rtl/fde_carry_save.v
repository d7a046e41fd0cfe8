// ============================================================================
// fde_carry_save.v
// Three-to-two carry-save adder
// ============================================================================

module fde_carry_save #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);

    // carry is returned already weighted, so sum + carry = a + b + c
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
