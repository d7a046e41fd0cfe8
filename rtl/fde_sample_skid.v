// ============================================================================
// fde_sample_skid.v
// Two-entry sample register at the west edge
// ============================================================================

module fde_sample_skid (
    input  wire        clk_core,
    input  wire        reset,

    input  wire        in_take,
    output reg         in_ready,
    input  wire [23:0] in_data,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [23:0] out_data
);

    reg        main_valid;
    reg [23:0] main_data;
    reg        spare_valid;
    reg [23:0] spare_data;

    // in_take is a transfer already qualified by the port's smp_ready, so it
    // never arrives while the spare entry is full.
    wire give       = main_valid & out_ready;
    wire main_free  = give | ~main_valid;
    wire spare_next = ~main_free & (spare_valid | in_take);

    // Occupancy
    always @(posedge clk_core) begin
        if (reset) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            if (main_free)
                main_valid <= spare_valid | in_take;
            spare_valid <= spare_next;
            in_ready    <= ~spare_next;
        end
    end

    // Data
    always @(posedge clk_core) begin
        if (main_free)
            main_data <= spare_valid ? spare_data : in_data;
        if (~main_free & in_take)
            spare_data <= in_data;
    end

    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
