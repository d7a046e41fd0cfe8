// ============================================================================
// tb_combiner_model.v
// Combiner and staging behavior model with tags
// ============================================================================

// Each group merges the antenna masks of its partitions' bins (and of the
// staging word) for one block; the result tag is {position, mask, address}.

`timescale 1ps/1ps

module tb_combiner_model (
    input  wire         clk,
    input  wire         reset,
    input  wire         slot_start,
    input  wire [3:0]   g0_mask,
    input  wire         g0_staging,
    input  wire [2:0]   g0_dest,
    input  wire [3:0]   g1_mask,
    input  wire         g1_staging,
    input  wire [2:0]   g1_dest,
    input  wire [3:0]   g2_mask,
    input  wire [3:0]   bin_valid,
    input  wire [191:0] bin_data,
    input  wire [3:0]   bin_first,
    input  wire [3:0]   bin_last,
    output reg          eq_push,
    output reg  [31:0]  eq_push_data,
    output reg          eq_push_first,
    output reg          eq_push_last,
    output reg  [3:0]   ld_valid,
    output reg  [31:0]  ld_data,
    output wire         done
);

    integer errors = 0;
    integer slots = 0;

    reg [3:0]  mask [0:2];
    reg        staging [0:2];
    reg [2:0]  dest [0:2];
    reg [2:0]  open;
    reg [2:0]  open_q;
    reg [21:0] stage_mem [0:1023];
    reg [21:0] stage_read [0:2];

    reg        eq_stage_valid;
    reg [31:0] eq_stage_data;
    reg        eq_stage_first;
    reg        eq_stage_last;
    reg [3:0]  ld_stage_valid;
    reg [31:0] ld_stage_data;

    integer g;
    integer p;
    integer members;
    integer eq_groups;
    reg [47:0] tag;
    reg [47:0] first_tag;
    reg [3:0]  merged;
    reg        any;
    reg        all;
    reg        last_seen;
    reg        unweighted;

    assign done = (open_q == 3'b000);

    always @(posedge clk) begin
        if (reset) begin
            open_q         <= 3'b000;
            eq_push        <= 1'b0;
            ld_valid       <= 4'b0000;
            eq_stage_valid <= 1'b0;
            ld_stage_valid <= 4'b0000;
        end else begin
            open = open_q;
            eq_push       <= eq_stage_valid;
            eq_push_data  <= eq_stage_data;
            eq_push_first <= eq_stage_first;
            eq_push_last  <= eq_stage_last;
            ld_valid      <= ld_stage_valid;
            ld_data       <= ld_stage_data;
            eq_stage_valid = 1'b0;
            ld_stage_valid = 4'b0000;

            if (slot_start) begin
                if (open != 3'b000) begin
                    errors = errors + 1;
                    $display("FAIL %0t combiner: slot start before every group finished", $time);
                end
                slots      = slots + 1;
                mask[0]    = g0_mask;
                staging[0] = g0_staging;
                dest[0]    = g0_dest;
                mask[1]    = g1_mask;
                staging[1] = g1_staging;
                dest[1]    = g1_dest;
                mask[2]    = g2_mask;
                staging[2] = 1'b0;
                dest[2]    = (g2_mask != 4'b0000) ? 3'd1 : 3'd0;
                eq_groups  = 0;
                for (g = 0; g < 3; g = g + 1) begin
                    if (dest[g] == 3'd1)
                        eq_groups = eq_groups + 1;
                    if ((dest[g] != 3'd0) != (mask[g] != 4'b0000)) begin
                        errors = errors + 1;
                        $display("FAIL %0t combiner: group %0d mask %b dest %0d", $time, g, mask[g], dest[g]);
                    end
                end
                if (eq_groups > 1 || (mask[0] & mask[1]) != 0 || (mask[0] & mask[2]) != 0 || (mask[1] & mask[2]) != 0) begin
                    errors = errors + 1;
                    $display("FAIL %0t combiner: groups overlap or several write eq_", $time);
                end
                if (g2_mask != 4'b0000 && g2_mask != 4'b0001 && g2_mask != 4'b0010 && g2_mask != 4'b0100 && g2_mask != 4'b1000) begin
                    errors = errors + 1;
                    $display("FAIL %0t combiner: g2 mask %b not one-hot", $time, g2_mask);
                end
                open = {dest[2] != 0, dest[1] != 0, dest[0] != 0};
            end

            // staging reads of every group come before any staging write
            for (g = 0; g < 3; g = g + 1) begin
                stage_read[g] = 22'd0;
                for (p = 0; p < 4; p = p + 1)
                    if (mask[g][p] && bin_valid[p])
                        stage_read[g] = stage_mem[bin_data[48*p +: 10]];
            end

            for (g = 0; g < 3; g = g + 1) begin
                if (open[g]) begin
                    any     = 1'b0;
                    all     = 1'b1;
                    merged  = 4'b0000;
                    members = 0;
                    last_seen = 1'b0;
                    for (p = 0; p < 4; p = p + 1) begin
                        if (mask[g][p]) begin
                            tag = bin_data[48*p +: 48];
                            any = any | bin_valid[p];
                            all = all & bin_valid[p];
                            if (bin_valid[p]) begin
                                if (members == 0)
                                    first_tag = tag;
                                else if (tag[45:28] != first_tag[45:28] || tag[9:0] != first_tag[9:0] || tag[47:46] != first_tag[47:46])
                                    begin
                                        errors = errors + 1;
                                        $display("FAIL %0t combiner: group %0d streams not of one block in lockstep", $time, g);
                                    end
                                if ((merged & tag[27:24]) != 0) begin
                                    errors = errors + 1;
                                    $display("FAIL %0t combiner: group %0d sums an antenna twice", $time, g);
                                end
                                merged = merged | tag[27:24];
                                members = members + 1;
                                last_seen = last_seen | bin_last[p];
                            end
                        end
                    end
                    if (any && !all) begin
                        errors = errors + 1;
                        $display("FAIL %0t combiner: group %0d streams out of lockstep", $time, g);
                    end
                    if (any) begin
                        unweighted = first_tag[46];
                        if ((g == 2) != unweighted) begin
                            errors = errors + 1;
                            $display("FAIL %0t combiner: group %0d gets %0s bins", $time, g, unweighted ? "unweighted" : "weighted");
                        end
                        if (staging[g]) begin
                            if (stage_read[g][21:4] != first_tag[45:28] || (stage_read[g][3:0] & merged) != 0) begin
                                errors = errors + 1;
                                $display("FAIL %0t combiner: group %0d staging word of another block", $time, g);
                            end
                            merged = merged | stage_read[g][3:0];
                        end
                        case (dest[g])
                            3'd1: begin
                                eq_stage_valid = 1'b1;
                                eq_stage_data  = {first_tag[45:28], merged, first_tag[9:0]};
                                eq_stage_first = (first_tag[9:0] == 10'd0);
                                eq_stage_last  = last_seen;
                            end
                            3'd2: begin
                                stage_mem[first_tag[9:0]] = {first_tag[45:28], merged};
                            end
                            default: begin
                                ld_stage_valid[dest[g] - 3'd4] = 1'b1;
                                ld_stage_data = {first_tag[45:28], merged, first_tag[9:0]};
                            end
                        endcase
                        if (last_seen)
                            open[g] = 1'b0;
                    end
                end else begin
                    for (p = 0; p < 4; p = p + 1)
                        if (mask[g][p] && bin_valid[p]) begin
                            errors = errors + 1;
                            $display("FAIL %0t combiner: bin after the end of group %0d", $time, g);
                        end
                end
            end
            open_q <= open;
        end
    end

endmodule
