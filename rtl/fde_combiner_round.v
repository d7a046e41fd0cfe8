// ============================================================================
// fde_combiner_round.v
// Q5.19 sum to Q2.13 output, rounded and saturated
// ============================================================================

module fde_combiner_round #(
    parameter WIDTH = 26
) (
    input  wire [WIDTH-1:0] value,
    input  wire [15:0]      add,
    output wire [15:0]      result
);

    // result = sat16(rnd(value + 64 * add, 6)). The rounding bit value[5]
    // enters as the carry of the one adder.

    localparam TOTAL = WIDTH - 5;

    wire [TOTAL-1:0] shifted;
    wire [TOTAL-1:0] addend;
    wire [TOTAL:0]   doubled;
    wire [TOTAL-1:0] total;
    wire             high;
    wire             low;

    assign shifted = {value[WIDTH-1], value[WIDTH-1:6]};
    assign addend  = {{(TOTAL-16){add[15]}}, add};
    assign doubled = {shifted, value[5]} + {addend, value[5]};
    assign total   = doubled[TOTAL:1];

    assign high = ~total[TOTAL-1] & (|total[TOTAL-2:15]);
    assign low  = total[TOTAL-1] & ~(&total[TOTAL-2:15]);

    assign result = high ? 16'h7fff :
                    low  ? 16'h8000 :
                           total[15:0];

endmodule
