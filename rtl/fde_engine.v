// ============================================================================
// fde_engine.v
// In-place radix-4/radix-2 transform engine, block floating point
// ============================================================================

module fde_engine (
    input  wire         clk_core,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         start,
    input  wire [3:0]   log2n,
    input  wire         inverse,
    input  wire [3:0]   headroom,
    output wire         busy,
    output reg  [4:0]   shifts,
    output reg  [3:0]   rd_en,
    output reg  [27:0]  rd_row,
    input  wire [255:0] rd_data,
    output reg  [3:0]   wr_en,
    output reg  [27:0]  wr_row,
    output reg  [255:0] wr_data,
    input  wire         twd_valid,
    input  wire [7:0]   twd_addr,
    input  wire [31:0]  twd_data,
    output wire         twd_ready
);

    // ========================================================================
    // Transform control
    // ========================================================================

    reg  [3:0] size_log;
    reg        direction;
    reg  [2:0] pass_index;
    reg  [8:0] pass_cycle;
    reg  [8:0] butterflies;
    reg        last_pass;

    reg        pass_radix2;
    reg        pass_lane_pairs;
    reg  [3:0] pass_group_bit;
    reg  [3:0] pass_stride_log;
    reg  [3:0] pass_angle_shift;
    reg  [1:0] pass_shift;

    reg  [2:0] headroom_flags;

    reg        running;
    wire       launch;
    wire       pass_end;

    assign busy     = running & ~(pass_end & last_pass);
    assign launch   = start & ~busy;
    assign pass_end = running & (pass_cycle == butterflies + 9'd10);

    // ------------------------------------------------------------------------
    // Plan of the next pass
    // ------------------------------------------------------------------------

    wire [3:0] plan_size;
    wire       plan_inverse;
    wire [2:0] plan_index;
    wire [2:0] plan_digits;
    wire       plan_odd;
    wire [2:0] plan_passes;
    wire       plan_radix2;
    wire [3:0] plan_radix4_stride;
    wire [3:0] plan_stride_log;
    wire [3:0] plan_physical_bit;
    wire       plan_lane_pairs;
    wire [3:0] plan_group_bit;
    wire [3:0] plan_angle_shift;
    wire [1:0] plan_headroom;
    wire [1:0] plan_guard;
    wire [1:0] plan_shift;

    // Sizes outside 64 to 1,024 points are clamped
    assign plan_size    = ~busy ? ((log2n < 4'd6) ? 4'd6 : ((log2n > 4'd10) ? 4'd10 : log2n)) : size_log;
    assign plan_inverse = ~busy ? inverse : direction;
    assign plan_index   = ~busy ? 3'd0 : pass_index + 3'd1;
    assign plan_digits  = plan_size[3:1];
    assign plan_odd     = plan_size[0];
    assign plan_passes  = plan_digits + {2'd0, plan_odd};

    // The inverse transform runs its radix-2 pass first. Its radix-4 pass k
    // works on logical address bits (l+1, l), which the digit-reversed
    // placement puts on physical bits (2k, 2k-1) for odd sizes and
    // (2k+1, 2k) for even sizes.
    assign plan_radix2        = plan_odd & (plan_inverse ? (plan_index == 3'd0) : (plan_index == plan_digits));
    assign plan_radix4_stride = plan_size - 4'd2 - {plan_index, 1'b0} + {3'd0, plan_inverse & plan_odd};
    assign plan_stride_log    = plan_radix2 ? (plan_inverse ? plan_size - 4'd1 : 4'd0) : plan_radix4_stride;
    assign plan_physical_bit  = plan_inverse ? {plan_index, 1'b0} - {3'd0, plan_odd} : plan_radix4_stride;
    assign plan_lane_pairs    = ~plan_radix2 & (plan_physical_bit != 4'd0);
    assign plan_group_bit     = plan_lane_pairs ? plan_physical_bit : 4'd1;
    assign plan_angle_shift   = (plan_radix2 ? 4'd9 : 4'd8) - plan_stride_log;

    // Shift at the pass input; headroom beyond three bits never matters
    assign plan_headroom = ~busy ? ((headroom > 4'd3) ? 2'd3 : headroom[1:0])
                                 : (headroom_flags[2] ? 2'd3 : (headroom_flags[1] ? 2'd2 : (headroom_flags[0] ? 2'd1 : 2'd0)));
    assign plan_guard    = plan_radix2 ? 2'd2 : 2'd3;
    assign plan_shift    = (plan_guard > plan_headroom) ? plan_guard - plan_headroom : 2'd0;

    // ------------------------------------------------------------------------
    // Pass sequence
    // ------------------------------------------------------------------------

    // A transform takes passes x (N/4 + 11) cycles from the cycle after start.
    // busy falls in the last of them, so that a start in that cycle loses no
    // cycle. The drain of 11 cycles empties the loop: the last write of a pass
    // reaches its bank three cycles before the next pass reads, and the pass
    // settings below change only while no butterfly is in flight.

    always @(posedge clk_core) begin
        if (reset) begin
            running          <= 1'b0;
            shifts           <= 5'd0;
            size_log         <= 4'd6;
            direction        <= 1'b0;
            pass_index       <= 3'd0;
            pass_cycle       <= 9'd0;
            butterflies      <= 9'd16;
            last_pass        <= 1'b0;
            pass_radix2      <= 1'b0;
            pass_lane_pairs  <= 1'b0;
            pass_group_bit   <= 4'd1;
            pass_stride_log  <= 4'd0;
            pass_angle_shift <= 4'd0;
            pass_shift       <= 2'd0;
        end else if (launch | (pass_end & ~last_pass)) begin
            running          <= 1'b1;
            shifts           <= (launch ? 5'd0 : shifts) + {3'd0, plan_shift};
            size_log         <= plan_size;
            direction        <= plan_inverse;
            pass_index       <= plan_index;
            pass_cycle       <= 9'd0;
            butterflies      <= 9'd1 << (plan_size - 4'd2);
            last_pass        <= (plan_index + 3'd1 == plan_passes);
            pass_radix2      <= plan_radix2;
            pass_lane_pairs  <= plan_lane_pairs;
            pass_group_bit   <= plan_group_bit;
            pass_stride_log  <= plan_stride_log;
            pass_angle_shift <= plan_angle_shift;
            pass_shift       <= plan_shift;
        end else if (pass_end) begin
            running          <= 1'b0;
        end else if (running) begin
            pass_cycle       <= pass_cycle + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Group counters
    // ------------------------------------------------------------------------

    // The group bits (0, p, p+1) of a base address stay zero. The counters
    // step through the other bits by filling the group bits with ones
    // before the increment.
    wire [9:0] group_mask;
    wire       issue;
    wire       issue_phase;
    reg  [9:0] read_base;
    reg  [9:0] write_base;
    reg  [10:1] stage_valid;
    reg  [10:1] stage_phase;
    wire       write_issue;

    assign group_mask  = (10'd3 << pass_group_bit) | 10'd1;
    assign issue       = running & (pass_cycle < butterflies);
    assign issue_phase = pass_cycle[0];
    assign write_issue = stage_valid[10] & ~stage_phase[10];

    always @(posedge clk_core) begin
        if (reset | launch | pass_end) begin
            read_base <= 10'd0;
        end else if (issue & issue_phase) begin
            read_base <= ((read_base | group_mask) + 10'd1) & ~group_mask;
        end
    end

    always @(posedge clk_core) begin
        if (reset | launch | pass_end) begin
            write_base <= 10'd0;
        end else if (write_issue) begin
            write_base <= ((write_base | group_mask) + 10'd1) & ~group_mask;
        end
    end

    // Stage k of the memory loop holds the butterfly issued k cycles ago
    always @(posedge clk_core) begin
        if (reset) begin
            stage_valid <= 10'd0;
            stage_phase <= 10'd0;
        end else begin
            stage_valid <= {stage_valid[9:1], issue};
            stage_phase <= {stage_phase[9:1], issue_phase};
        end
    end

    // ------------------------------------------------------------------------
    // Bank enables
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (reset) begin
            rd_en <= 4'd0;
            wr_en <= 4'd0;
        end else begin
            rd_en <= {4{issue & ~issue_phase}};
            wr_en <= {4{write_issue}};
        end
    end

    // ------------------------------------------------------------------------
    // Block headroom of the pass
    // ------------------------------------------------------------------------

    reg [2:0] result_flags;

    always @(posedge clk_core) begin
        if (reset | launch | pass_end) begin
            headroom_flags <= 3'b111;
        end else if (stage_valid[9]) begin
            headroom_flags <= headroom_flags & result_flags;
        end
    end

    // ========================================================================
    // Twiddle table writes
    // ========================================================================

    reg       update_read;
    reg       update_write;
    reg [7:0] update_addr;
    reg [31:0] update_data;
    wire      update_accept;

    assign twd_ready     = ~reset & ~running & ~update_read & ~update_write;
    assign update_accept = twd_valid & twd_ready;

    always @(posedge clk_core) begin
        if (reset) begin
            update_read  <= 1'b0;
            update_write <= 1'b0;
        end else begin
            update_read  <= update_accept;
            update_write <= update_read;
        end
    end

    always @(posedge clk_core) begin
        if (update_accept) begin
            update_addr <= twd_addr;
            update_data <= twd_data;
        end
    end

    // ========================================================================
    // Datapath, behind the clock gate
    // ========================================================================

    wire clk_datapath;

    fde_clock_gate u_clock_gate (
        .clk     (clk_core),
        .reset   (reset),
        .enable  (running | update_read | update_write),
        .scan_en (scan_en),
        .gclk    (clk_datapath)
    );

    // ------------------------------------------------------------------------
    // Cycle 0: read addresses
    // ------------------------------------------------------------------------

    wire [27:0] read_row;
    wire [11:0] read_select;
    wire [8:0]  angle_first;
    wire [8:0]  angle_second;

    fde_addr_gen u_read_addr (
        .log2n        (size_log),
        .inverse      (direction),
        .radix2       (pass_radix2),
        .lane_pairs   (pass_lane_pairs),
        .group_bit    (pass_group_bit),
        .stride_log   (pass_stride_log),
        .angle_shift  (pass_angle_shift),
        .base         (read_base),
        .phase        (issue_phase),
        .row          (read_row),
        .read_select  (read_select),
        .write_select (),
        .angle_first  (angle_first),
        .angle_second (angle_second)
    );

    reg [11:0] select_c1;
    reg [11:0] select_c2;
    reg [8:0]  first_c1;
    reg [8:0]  second_c1;
    reg [8:0]  first_c2;
    reg [8:0]  second_c2;

    always @(posedge clk_datapath) begin
        rd_row    <= read_row;
        select_c1 <= read_select;
        first_c1  <= angle_first;
        second_c1 <= angle_second;
    end

    // ------------------------------------------------------------------------
    // Cycle 1: bank access
    // ------------------------------------------------------------------------

    always @(posedge clk_datapath) begin
        select_c2 <= select_c1;
        first_c2  <= first_c1;
        second_c2 <= second_c1;
    end

    // ------------------------------------------------------------------------
    // Cycle 2: crossbar, sample select, block-exponent shift
    // ------------------------------------------------------------------------

    reg  [127:0] samples;
    wire [127:0] rounded;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_select
            wire [2:0]  code;
            wire [31:0] sample;
            wire [15:0] value_real;
            wire [15:0] value_imag;

            assign code       = select_c2[3 * position + 2:3 * position];
            assign sample     = rd_data[32 * code +: 32];
            assign value_real = sample[15:0];
            assign value_imag = sample[31:16];

            // Round half to even: the shifted value steps up when the bits
            // shifted out exceed one half, or equal it with an odd result.
            wire [18:0] shifted_real;
            wire [18:0] shifted_imag;
            wire        carry_real;
            wire        carry_imag;

            assign shifted_real = {{3{value_real[15]}}, value_real} >> pass_shift;
            assign shifted_imag = {{3{value_imag[15]}}, value_imag} >> pass_shift;
            assign carry_real   = (pass_shift == 2'd1) ? (value_real[0] & value_real[1])
                                : ((pass_shift == 2'd2) ? (value_real[1] & (value_real[0] | value_real[2]))
                                : ((pass_shift == 2'd3) & value_real[2] & (value_real[1] | value_real[0] | value_real[3])));
            assign carry_imag   = (pass_shift == 2'd1) ? (value_imag[0] & value_imag[1])
                                : ((pass_shift == 2'd2) ? (value_imag[1] & (value_imag[0] | value_imag[2]))
                                : ((pass_shift == 2'd3) & value_imag[2] & (value_imag[1] | value_imag[0] | value_imag[3])));

            assign rounded[32 * position + 15:32 * position]      = shifted_real[15:0] + {15'd0, carry_real};
            assign rounded[32 * position + 31:32 * position + 16] = shifted_imag[15:0] + {15'd0, carry_imag};
        end
    endgenerate

    always @(posedge clk_datapath) begin
        samples <= rounded;
    end

    // Twiddle angles: t, 2t, 3t, or the two radix-2 angles
    reg [9:0] angle1_c3;
    reg [9:0] angle2_c3;
    reg [9:0] angle3_c3;

    always @(posedge clk_datapath) begin
        angle1_c3 <= {1'b0, first_c2};
        angle2_c3 <= pass_radix2 ? 10'd0 : {first_c2, 1'b0};
        angle3_c3 <= pass_radix2 ? {1'b0, second_c2} : {1'b0, first_c2} + {first_c2, 1'b0};
    end

    // ------------------------------------------------------------------------
    // Cycles 3 and 4: butterfly; twiddle read beside it
    // ------------------------------------------------------------------------

    wire [143:0] sums;

    fde_butterfly u_butterfly (
        .clk     (clk_datapath),
        .inverse (direction),
        .radix2  (pass_radix2),
        .samples (samples),
        .sums    (sums)
    );

    wire [47:0] twiddle1;
    wire [47:0] twiddle2;
    wire [47:0] twiddle3;

    fde_twiddle_table u_table1 (
        .clk          (clk_datapath),
        .inverse      (direction),
        .read_en      (stage_valid[3]),
        .angle        (angle1_c3),
        .unity        (1'b0),
        .update_read  (update_read),
        .update_write (update_write),
        .update_addr  (update_addr),
        .update_data  (update_data),
        .twiddle      (twiddle1)
    );

    fde_twiddle_table u_table2 (
        .clk          (clk_datapath),
        .inverse      (direction),
        .read_en      (stage_valid[3]),
        .angle        (angle2_c3),
        .unity        (pass_radix2),
        .update_read  (update_read),
        .update_write (update_write),
        .update_addr  (update_addr),
        .update_data  (update_data),
        .twiddle      (twiddle2)
    );

    fde_twiddle_table u_table3 (
        .clk          (clk_datapath),
        .inverse      (direction),
        .read_en      (stage_valid[3]),
        .angle        (angle3_c3),
        .unity        (1'b0),
        .update_read  (update_read),
        .update_write (update_write),
        .update_addr  (update_addr),
        .update_data  (update_data),
        .twiddle      (twiddle3)
    );

    // ------------------------------------------------------------------------
    // Cycles 5 to 7: twiddle multiply
    // ------------------------------------------------------------------------

    wire [20:0] product1_real;
    wire [20:0] product1_imag;
    wire [20:0] product2_real;
    wire [20:0] product2_imag;
    wire [20:0] product3_real;
    wire [20:0] product3_imag;

    fde_twiddle_mult u_mult1 (
        .clk          (clk_datapath),
        .value_real   (sums[53:36]),
        .value_imag   (sums[71:54]),
        .twiddle      (twiddle1),
        .product_real (product1_real),
        .product_imag (product1_imag)
    );

    fde_twiddle_mult u_mult2 (
        .clk          (clk_datapath),
        .value_real   (sums[89:72]),
        .value_imag   (sums[107:90]),
        .twiddle      (twiddle2),
        .product_real (product2_real),
        .product_imag (product2_imag)
    );

    fde_twiddle_mult u_mult3 (
        .clk          (clk_datapath),
        .value_real   (sums[125:108]),
        .value_imag   (sums[143:126]),
        .twiddle      (twiddle3),
        .product_real (product3_real),
        .product_imag (product3_imag)
    );

    // Output 0 takes no twiddle and waits beside the multipliers
    reg [35:0] direct_c6;
    reg [35:0] direct_c7;
    reg [35:0] direct_c8;

    always @(posedge clk_datapath) begin
        direct_c6 <= sums[35:0];
        direct_c7 <= direct_c6;
        direct_c8 <= direct_c7;
    end

    // ------------------------------------------------------------------------
    // Cycle 8: saturation and headroom detect
    // ------------------------------------------------------------------------

    wire [20:0] wide [0:7];
    wire [15:0] narrow [0:7];
    wire [2:0]  value_flags [0:7];
    wire [127:0] results;

    assign wide[0] = {{3{direct_c8[17]}}, direct_c8[17:0]};
    assign wide[1] = {{3{direct_c8[35]}}, direct_c8[35:18]};
    assign wide[2] = product1_real;
    assign wide[3] = product1_imag;
    assign wide[4] = product2_real;
    assign wide[5] = product2_imag;
    assign wide[6] = product3_real;
    assign wide[7] = product3_imag;

    genvar value;
    generate
        for (value = 0; value < 8; value = value + 1) begin : g_saturate
            wire fits;

            assign fits = (wide[value][20:15] == 6'b000000) | (wide[value][20:15] == 6'b111111);
            assign narrow[value] = fits ? wide[value][15:0] : {wide[value][20], {15{~wide[value][20]}}};

            // Headroom of at least 1, 2 and 3 bits
            assign value_flags[value][0] = narrow[value][15] == narrow[value][14];
            assign value_flags[value][1] = value_flags[value][0] & (narrow[value][14] == narrow[value][13]);
            assign value_flags[value][2] = value_flags[value][1] & (narrow[value][13] == narrow[value][12]);

            assign results[16 * value + 15:16 * value] = narrow[value];
        end
    endgenerate

    reg [127:0] result_latest;
    reg [127:0] result_first;

    always @(posedge clk_datapath) begin
        result_latest <= results;
        result_flags  <= value_flags[0] & value_flags[1] & value_flags[2] & value_flags[3]
                       & value_flags[4] & value_flags[5] & value_flags[6] & value_flags[7];
    end

    // ------------------------------------------------------------------------
    // Cycle 9: hold the first butterfly of the pair
    // ------------------------------------------------------------------------

    always @(posedge clk_datapath) begin
        if (stage_valid[9] & ~stage_phase[9]) begin
            result_first <= result_latest;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 10: write crossbar and write register
    // ------------------------------------------------------------------------

    wire [27:0]  write_row;
    wire [23:0]  write_select;
    wire [255:0] pair;

    fde_addr_gen u_write_addr (
        .log2n        (size_log),
        .inverse      (direction),
        .radix2       (pass_radix2),
        .lane_pairs   (pass_lane_pairs),
        .group_bit    (pass_group_bit),
        .stride_log   (pass_stride_log),
        .angle_shift  (pass_angle_shift),
        .base         (write_base),
        .phase        (1'b0),
        .row          (write_row),
        .read_select  (),
        .write_select (write_select),
        .angle_first  (),
        .angle_second ()
    );

    assign pair = {result_latest, result_first};

    wire [255:0] write_word;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_write
            wire [2:0] code;

            assign code = write_select[3 * slot + 2:3 * slot];
            assign write_word[32 * slot + 31:32 * slot] = pair[32 * code +: 32];
        end
    endgenerate

    always @(posedge clk_datapath) begin
        wr_row  <= write_row;
        wr_data <= write_word;
    end

endmodule
