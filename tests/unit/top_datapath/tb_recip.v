// ============================================================================
// tb_recip.v
// Lane reciprocal and exponent over every mantissa
// ============================================================================

`timescale 1ns/1ps

module tb_recip;

    reg          clk;
    reg          reset;
    reg  [2:0]   phase;
    reg  [31:0]  noise_var;
    wire [103:0] mu;
    wire [5:0]   f;

    // With zero estimates the sum is the noise variance, so noise_var sets
    // D directly, one bin per frame.
    fde_chinv_lane u_lane (
        .clk_core  (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .enable    (1'b1),
        .phase     (phase),
        .bin_h     (128'd0),
        .noise_var (noise_var),
        .est_shift (4'd0),
        .mu        (mu),
        .f         (f)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    function [15:0] reciprocal_of;
        input [33:0] total;
        reg   [33:0] mantissa;
        integer      leading;
        integer      bit_index;
        begin
            leading = 0;
            for (bit_index = 0; bit_index < 34; bit_index = bit_index + 1) begin
                if (total[bit_index]) begin
                    leading = bit_index;
                end
            end
            if (leading <= 15) begin
                mantissa = total << (15 - leading);
            end else begin
                mantissa = total >> (leading - 15);
            end
            reciprocal_of = 64'd2147483647 / mantissa;
        end
    endfunction

    function [5:0] exponent_of;
        input [33:0] total;
        integer      bit_index;
        begin
            exponent_of = 6'd0;
            for (bit_index = 0; bit_index < 34; bit_index = bit_index + 1) begin
                if (total[bit_index]) begin
                    exponent_of = bit_index;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    // history[k] is the D of the bin that entered k frames ago
    reg  [31:0] history [0:3];
    integer     frame;
    integer     errors;
    integer     checked;
    integer     seed;
    integer     total_frames;
    integer     index;

    initial begin
        errors       = 0;
        checked      = 0;
        seed         = 7;
        total_frames = 32768 + 8192 + 8;
        reset        = 1'b1;
        phase        = 3'd0;
        noise_var    = 32'd0;
        repeat (3) @(posedge clk);
        reset <= 1'b0;

        for (frame = 0; frame < total_frames; frame = frame + 1) begin
            for (index = 3; index > 0; index = index - 1) begin
                history[index] = history[index-1];
            end
            if (frame < 32768) begin
                history[0] = 32768 + frame;
            end else if (frame < 32768 + 4096) begin
                history[0] = $random(seed) >> ($random(seed) & 31);
            end else if (frame < 32768 + 8192) begin
                history[0] = $random(seed);
            end else begin
                history[0] = 32'hffffffff - frame + 32768 + 8192;
            end
            noise_var <= history[0];

            // after phase 5 of the second frame on, a bin's reciprocal is
            // held, and its f one frame later
            for (index = 0; index < 8; index = index + 1) begin
                phase <= index;
                @(posedge clk);
                #0.1;
                if (index == 5 && frame >= 2 && history[2] != 0) begin
                    checked = checked + 1;
                    if (u_lane.reciprocal !== reciprocal_of({2'b00, history[2]})) begin
                        if (errors < 10) begin
                            $display("ERROR: D %h reciprocal %h expected %h", history[2], u_lane.reciprocal,
                                     reciprocal_of({2'b00, history[2]}));
                        end
                        errors = errors + 1;
                    end
                end
                if (index == 5 && frame >= 3) begin
                    if (f !== (history[3] == 0 ? 6'd0 : exponent_of({2'b00, history[3]}))) begin
                        if (errors < 10) begin
                            $display("ERROR: D %h f %0d", history[3], f);
                        end
                        errors = errors + 1;
                    end
                end
            end
        end

        if (errors == 0 && checked > 40000) begin
            $display("PASS tb_recip %0d reciprocals", checked);
        end else begin
            $display("FAIL tb_recip: %0d errors in %0d", errors, checked);
        end
        $finish;
    end

endmodule
