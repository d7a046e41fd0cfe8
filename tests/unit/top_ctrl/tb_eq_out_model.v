// ============================================================================
// tb_eq_out_model.v
// Output FIFO model with stall credit
// ============================================================================

`timescale 1ps/1ps

module tb_eq_out_model #(
    parameter DEPTH  = 13,
    parameter CREDIT = 11
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        push,
    input  wire [31:0] push_data,
    input  wire        push_first,
    input  wire        push_last,
    output wire        eq_valid,
    input  wire        eq_ready,
    output wire [31:0] eq_data,
    output wire        eq_first,
    output wire        eq_last,
    output reg         stall,
    output wire        empty
);

    integer errors = 0;
    reg [33:0] fifo [0:DEPTH-1];
    integer    count;
    integer    i;

    assign empty    = (count == 0);
    assign eq_valid = (count != 0);
    assign eq_data  = fifo[0][31:0];
    assign eq_first = fifo[0][32];
    assign eq_last  = fifo[0][33];

    always @(posedge clk) begin
        if (reset) begin
            count = 0;
            stall <= 1'b0;
        end else begin
            if (eq_valid && eq_ready) begin
                for (i = 0; i < DEPTH - 1; i = i + 1)
                    fifo[i] = fifo[i+1];
                count = count - 1;
            end
            if (push) begin
                if (count == DEPTH) begin
                    errors = errors + 1;
                    $display("FAIL %0t eq_out: push into a full FIFO, bin lost", $time);
                end else begin
                    fifo[count] = {push_last, push_first, push_data};
                    count = count + 1;
                end
            end
            stall <= (count >= DEPTH - CREDIT);
        end
    end

endmodule
