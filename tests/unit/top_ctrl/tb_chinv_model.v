// ============================================================================
// tb_chinv_model.v
// Channel-inverse sweep timing model
// ============================================================================

// Sweeps of 8N/LANES cycles while run is high. run falling or a size change
// stops issue and drains for DRAIN cycles; a cut sweep gives no sweep_done.
// whole_valid and whole_log2n report the last whole sweep since the bench's
// invalidate pulse (RUN rising).

`timescale 1ps/1ps

module tb_chinv_model #(
    parameter LANES = 2,
    parameter DRAIN = 32
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       run,
    input  wire [3:0] log2n,
    input  wire       invalidate,
    output reg        sweep_done,
    output reg        busy,
    output reg        whole_valid,
    output reg  [3:0] whole_log2n
);

    integer    count;
    integer    drain;
    reg        sweeping;
    reg        clean;
    reg [3:0]  sweep_log2n;
    integer    sweeps = 0;


    always @(posedge clk) begin
        if (reset) begin
            sweeping    = 1'b0;
            drain       = 0;
            sweep_done <= 1'b0;
            whole_valid <= 1'b0;
            clean       = 1'b0;
            busy       <= 1'b0;
        end else begin
            sweep_done <= 1'b0;
            if (invalidate) begin
                whole_valid <= 1'b0;
                clean = 1'b0;
            end
            if (drain != 0)
                drain = drain - 1;
            if (sweeping && (!run || log2n != sweep_log2n)) begin
                sweeping = 1'b0;
                drain    = DRAIN;
            end else if (sweeping) begin
                count = count + 1;
                if (count == (8 << sweep_log2n) / LANES) begin
                    sweep_done <= 1'b1;
                    sweeps = sweeps + 1;
                    if (clean) begin
                        whole_valid <= 1'b1;
                        whole_log2n <= sweep_log2n;
                    end
                    count = 0;
                    clean = 1'b1;
                end
            end else if (run && drain == 0) begin
                sweeping    = 1'b1;
                count       = 0;
                sweep_log2n = log2n;
                clean       = 1'b1;
            end
            busy <= sweeping | (drain != 0);
        end
    end

endmodule
