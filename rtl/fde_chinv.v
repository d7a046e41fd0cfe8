// ============================================================================
// fde_chinv.v
// Channel inverse, MMSE weights from the estimate buffers
// ============================================================================

module fde_chinv #(
    parameter LANES = 2
) (
    input  wire         clk_core,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         run,
    input  wire [3:0]   log2n,
    input  wire [31:0]  noise_var,
    input  wire [3:0]   est_shift,
    input  wire [3:0]   antenna_mask,

    // estimate buffer read port
    output wire         rd_en,
    output wire [7:0]   rd_addr,
    input  wire [511:0] rd_data,

    // weight words to the partitions
    output wire         wgt_valid,
    output wire [7:0]   wgt_addr,
    output wire [511:0] wgt_data,

    output wire         sweep_done,
    output wire         busy
);

    // Lane l starts a bin at its phase 7 and reads its estimates at phases 0
    // and 3; its results leave at phase 6. The offsets keep all reads in
    // distinct cycles: {0} for one lane, {0, 4} for two, {0, 1, 2} for three.
    function [2:0] lane_offset;
        input integer lane;
        begin
            if (lane == 0) begin
                lane_offset = 3'd0;
            end else if (LANES == 2) begin
                lane_offset = 3'd4;
            end else if (lane == 1) begin
                lane_offset = 3'd1;
            end else begin
                lane_offset = 3'd2;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sweep control
    // ------------------------------------------------------------------------

    reg  [2:0]          frame;
    reg                 active;
    reg  [3:0]          sweep_log2n;
    reg  [9:0]          issue_addr;
    reg  [9:0]          product_addr;
    reg  [9:0]          out_addr;
    wire [4*LANES-1:0]  lane_busy;

    wire [3*LANES-1:0]  lane_phase;
    wire [LANES-1:0]    issue;
    wire [LANES-1:0]    product_read;
    wire [LANES-1:0]    announce;
    wire [LANES-1:0]    transfer;
    wire                any_busy;
    wire                start;
    wire                stop;
    reg  [9:0]          last_addr;
    wire [9:0]          issue_next;
    wire [9:0]          product_next;
    wire [9:0]          out_next;
    wire [9:0]          out_ahead;

    always @(*) begin
        case (sweep_log2n)
            4'd6:    last_addr = 10'd63;
            4'd7:    last_addr = 10'd127;
            4'd8:    last_addr = 10'd255;
            4'd9:    last_addr = 10'd511;
            default: last_addr = 10'd1023;
        endcase
    end

    genvar lane;
    genvar slot;
    genvar word_antenna;
    genvar word_bin;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_control
            wire [2:0] phase;
            reg  [3:0] entered;

            assign phase = frame - lane_offset(lane);

            assign lane_phase[3*lane +: 3] = phase;

            assign issue[lane]        = active & (phase == 3'd7);
            assign product_read[lane] = lane_busy[4*lane+2] & (phase == 3'd2);
            assign announce[lane]     = lane_busy[4*lane+3] & (phase == 3'd5);
            assign transfer[lane]     = lane_busy[4*lane+3] & (phase == 3'd6);

            // entered[k] marks the bin that entered this lane k frames ago
            always @(posedge clk_core) begin
                if (reset) begin
                    entered <= 4'd0;
                end else if (phase == 3'd7) begin
                    entered <= {entered[2:0], issue[lane]};
                end
            end

            assign lane_busy[4*lane +: 4] = entered;
        end
    endgenerate

    assign any_busy = |lane_busy;

    // A new sweep starts only on an empty pipeline and always in lane 0.
    assign start = run & ~active & ~any_busy & (frame == 3'd6);
    assign stop  = ~run | (log2n != sweep_log2n);

    assign issue_next   = (issue_addr == last_addr) ? 10'd0 : issue_addr + 10'd1;
    assign product_next = (product_addr == last_addr) ? 10'd0 : product_addr + 10'd1;
    assign out_next     = (out_addr == last_addr) ? 10'd0 : out_addr + 10'd1;

    // With three lanes transfers fall in adjacent cycles.
    assign out_ahead = (|transfer) ? out_next : out_addr;

    always @(posedge clk_core) begin
        if (reset) begin
            frame <= 3'd0;
        end else begin
            frame <= frame + 3'd1;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            active <= 1'b0;
        end else if (active & stop) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            sweep_log2n <= 4'd10;
        end else if (start) begin
            sweep_log2n <= log2n;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            issue_addr   <= 10'd0;
            product_addr <= 10'd0;
            out_addr     <= 10'd0;
        end else if (start) begin
            issue_addr   <= 10'd0;
            product_addr <= 10'd0;
            out_addr     <= 10'd0;
        end else begin
            if (|issue) begin
                issue_addr <= issue_next;
            end
            if (|product_read) begin
                product_addr <= product_next;
            end
            if (|transfer) begin
                out_addr <= out_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Estimate reads
    // ------------------------------------------------------------------------

    reg        read_q;
    reg  [7:0] read_word_q;
    reg  [1:0] read_bin_q;
    reg  [1:0] data_bin_q;

    always @(posedge clk_core) begin
        if (reset) begin
            read_q <= 1'b0;
        end else begin
            read_q <= (|issue) | (|product_read);
        end
    end

    always @(posedge clk_core) begin
        if (|issue) begin
            read_word_q <= issue_addr[9:2];
            read_bin_q  <= issue_addr[1:0];
        end else begin
            read_word_q <= product_addr[9:2];
            read_bin_q  <= product_addr[1:0];
        end
        data_bin_q <= read_bin_q;
    end

    assign rd_en   = read_q;
    assign rd_addr = read_word_q;

    // A masked antenna's estimate reads as zero in both reads of a bin.
    reg  [127:0] bin_h;

    integer antenna;

    always @(*) begin
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            case (data_bin_q)
                2'd0:    bin_h[32*antenna +: 32] = rd_data[128*antenna      +: 32];
                2'd1:    bin_h[32*antenna +: 32] = rd_data[128*antenna + 32 +: 32];
                2'd2:    bin_h[32*antenna +: 32] = rd_data[128*antenna + 64 +: 32];
                default: bin_h[32*antenna +: 32] = rd_data[128*antenna + 96 +: 32];
            endcase
            if (~antenna_mask[antenna])
                bin_h[32*antenna +: 32] = 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [104*LANES-1:0] lane_mu;
    wire [6*LANES-1:0]   lane_f;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            fde_chinv_lane u_lane (
                .clk_core  (clk_core),
                .reset     (reset),
                .scan_en   (scan_en),
                .enable    (|lane_busy[4*lane +: 4]),
                .phase     (lane_phase[3*lane +: 3]),
                .bin_h     (bin_h),
                .noise_var (noise_var),
                .est_shift (est_shift),
                .mu        (lane_mu[104*lane +: 104]),
                .f         (lane_f[6*lane +: 6])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    // Bins 0 to 2 of a word wait in the slots; bin 3 goes out straight from
    // its lane in its transfer cycle. With one or two lanes every slot is
    // always fed by the same lane.

    wire [110*4-1:0] slot_bin;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire [109:0] source;

            if (LANES == 3) begin : g_any_lane
                assign source = ({110{transfer[0]}} & {lane_f[5:0],   lane_mu[103:0]}) |
                                ({110{transfer[1]}} & {lane_f[11:6],  lane_mu[207:104]}) |
                                ({110{transfer[2]}} & {lane_f[17:12], lane_mu[311:208]});
            end else begin : g_fixed_lane
                assign source = {lane_f[6*(slot%LANES) +: 6], lane_mu[104*(slot%LANES) +: 104]};
            end

            if (slot < 3) begin : g_hold
                reg [109:0] held;

                always @(posedge clk_core) begin
                    if ((|transfer) && (out_addr[1:0] == slot)) begin
                        held <= source;
                    end
                end

                assign slot_bin[110*slot +: 110] = held;
            end else begin : g_direct
                assign slot_bin[110*slot +: 110] = source;
            end
        end
    endgenerate

    generate
        for (word_antenna = 0; word_antenna < 4; word_antenna = word_antenna + 1) begin : g_word_antenna
            for (word_bin = 0; word_bin < 4; word_bin = word_bin + 1) begin : g_word_bin
                assign wgt_data[128*word_antenna + 32*word_bin +: 32] = {
                    slot_bin[110*word_bin + 104 +: 6],
                    slot_bin[110*word_bin + 26*word_antenna + 13 +: 13],
                    slot_bin[110*word_bin + 26*word_antenna +: 13]
                };
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Weight write and sweep end
    // ------------------------------------------------------------------------

    reg wgt_valid_q;
    reg sweep_done_q;

    always @(posedge clk_core) begin
        if (reset) begin
            wgt_valid_q  <= 1'b0;
            sweep_done_q <= 1'b0;
        end else begin
            wgt_valid_q  <= (|announce) & (out_ahead[1:0] == 2'd3);
            sweep_done_q <= (|announce) & (out_ahead == last_addr) & active;
        end
    end

    assign wgt_valid  = wgt_valid_q;
    assign wgt_addr   = out_addr[9:2];
    assign sweep_done = sweep_done_q;
    assign busy       = active | any_busy;

endmodule
