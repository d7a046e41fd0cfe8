// ============================================================================
// fde_booth_csa.v
// Carry-save adder row, three vectors to two
// ============================================================================

module fde_booth_csa #(
    parameter WIDTH = 35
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
    assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
