// ============================================================================
// fde_combiner_round.v
// Q5.19 sum to Q2.13 output, rounded and saturated
// ============================================================================

module fde_combiner_round #(
    parameter WIDTH = 27
) (
    input  wire [WIDTH-1:0] value,
    output wire [15:0]      result
);

    localparam TOTAL = WIDTH - 5;

    wire [TOTAL-1:0] total;
    wire             high;
    wire             low;

    // sat16(rnd(value, 6)): the rounding bit value[5] is the increment
    assign total = {value[WIDTH-1], value[WIDTH-1:6]} + {{(TOTAL-1){1'b0}}, value[5]};

    assign high = ~total[TOTAL-1] & (|total[TOTAL-2:15]);
    assign low  = total[TOTAL-1] & ~(&total[TOTAL-2:15]);

    assign result = high ? 16'h7fff :
                    low  ? 16'h8000 :
                           total[15:0];

endmodule
