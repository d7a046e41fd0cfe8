// ============================================================================
// fde_combiner.v
// Antenna combiner, crossbar and staging buffer
// ============================================================================

module fde_combiner (
    input  wire         clk_core,
    input  wire         reset,

    // slot configuration, taken at slot_start
    input  wire         slot_start,
    input  wire [3:0]   g0_mask,
    input  wire         g0_staging,
    input  wire [2:0]   g0_dest,
    input  wire [3:0]   g1_mask,
    input  wire         g1_staging,
    input  wire [2:0]   g1_dest,
    input  wire [3:0]   g2_mask,

    // partition readout streams
    input  wire [3:0]   bin_valid,
    input  wire [3:0]   bin_first,
    input  wire [3:0]   bin_last,
    input  wire [191:0] bin_data,

    // to the output queue
    output wire         eq_push,
    output wire [31:0]  eq_push_data,
    output wire         eq_push_first,
    output wire         eq_push_last,

    // load streams, one data bus for all partitions
    output wire [3:0]   ld_valid,
    output wire [31:0]  ld_data,

    output wire         done
);

    localparam [2:0] DEST_NONE    = 3'd0;
    localparam [2:0] DEST_EQ      = 3'd1;
    localparam [2:0] DEST_STAGING = 3'd2;

    // ------------------------------------------------------------------------
    // Slot configuration
    // ------------------------------------------------------------------------

    reg  [3:0] mask0;
    reg  [3:0] mask1;
    reg  [3:0] mask2;
    reg        staging0;
    reg        staging1;
    reg  [2:0] dest0;
    reg  [2:0] dest1;

    always @(posedge clk_core) begin
        if (reset) begin
            mask0    <= 4'd0;
            mask1    <= 4'd0;
            mask2    <= 4'd0;
            staging0 <= 1'b0;
            staging1 <= 1'b0;
            dest0    <= DEST_NONE;
            dest1    <= DEST_NONE;
        end else if (slot_start) begin
            mask0    <= g0_mask;
            mask1    <= g1_mask;
            mask2    <= g2_mask;
            staging0 <= g0_staging;
            staging1 <= g1_staging;
            dest0    <= g0_dest;
            dest1    <= g1_dest;
        end
    end

    wire eq0;
    wire eq1;
    wire stage_write0;
    wire stage_write1;
    wire load0;
    wire load1;
    wire direct;

    assign eq0          = (dest0 == DEST_EQ);
    assign eq1          = (dest1 == DEST_EQ);
    assign stage_write0 = (dest0 == DEST_STAGING);
    assign stage_write1 = (dest1 == DEST_STAGING);
    assign load0        = dest0[2];
    assign load1        = dest1[2];
    assign direct       = |mask2;

    // ------------------------------------------------------------------------
    // Input side: address count and staging read
    // ------------------------------------------------------------------------

    // Every stream of a slot starts together and advances in lockstep, so
    // one count gives the address of all of them.
    reg  [9:0] in_addr;

    wire       any_valid;
    wire       valid0;
    wire       valid1;
    wire       valid2;
    wire       staging_read;

    assign any_valid = |bin_valid;
    assign valid0    = |(bin_valid & mask0);
    assign valid1    = |(bin_valid & mask1);
    assign valid2    = |(bin_valid & mask2);

    always @(posedge clk_core) begin
        if (reset) begin
            in_addr <= 10'd0;
        end else if (slot_start) begin
            in_addr <= 10'd0;
        end else if (any_valid) begin
            in_addr <= in_addr + 10'd1;
        end
    end

    // The staging word for addresses 4w..4w+3 is read in the cycle of
    // address 4w-1, whose own value the macro still shows, or right after
    // slot_start for w = 0. No write can fall in such a cycle: a write
    // follows the last address of a word by two cycles.
    reg        first_read;
    reg  [7:0] read_word;

    always @(posedge clk_core) begin
        if (reset) begin
            first_read <= 1'b0;
        end else begin
            first_read <= slot_start & (g0_staging | g1_staging);
        end
    end

    assign staging_read = first_read | (((valid0 & staging0) | (valid1 & staging1)) & (in_addr[1:0] == 2'd3));

    always @(posedge clk_core) begin
        if (reset) begin
            read_word <= 8'd0;
        end else if (slot_start) begin
            read_word <= 8'd0;
        end else if (staging_read) begin
            read_word <= read_word + 8'd1;
        end
    end

    wire [127:0] staging_word;
    reg  [31:0]  staging_value;

    always @(*) begin
        case (in_addr[1:0])
            2'd0:    staging_value = staging_word[31:0];
            2'd1:    staging_value = staging_word[63:32];
            2'd2:    staging_value = staging_word[95:64];
            default: staging_value = staging_word[127:96];
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 1: masked sum of the terms and the staging value
    // ------------------------------------------------------------------------

    wire [53:0] group_sum0;
    wire [53:0] group_sum1;

    fde_combiner_sum u_sum0 (
        .mask          (mask0),
        .staging       (staging0),
        .bin_data      (bin_data),
        .staging_value (staging_value),
        .sum           (group_sum0)
    );

    fde_combiner_sum u_sum1 (
        .mask          (mask1),
        .staging       (staging1),
        .bin_data      (bin_data),
        .staging_value (staging_value),
        .sum           (group_sum1)
    );

    reg         stage_valid0;
    reg         stage_valid1;
    reg         stage_first0;
    reg         stage_first1;
    reg         stage_last0;
    reg         stage_last1;
    reg  [1:0]  stage_bin;
    reg  [53:0] stage_sum0;
    reg  [53:0] stage_sum1;

    always @(posedge clk_core) begin
        if (reset) begin
            stage_valid0 <= 1'b0;
            stage_valid1 <= 1'b0;
        end else begin
            stage_valid0 <= valid0;
            stage_valid1 <= valid1;
        end
    end

    always @(posedge clk_core) begin
        stage_first0 <= |(bin_first & mask0);
        stage_first1 <= |(bin_first & mask1);
        stage_last0  <= |(bin_last & mask0);
        stage_last1  <= |(bin_last & mask1);
        stage_bin    <= in_addr[1:0];
        stage_sum0   <= group_sum0;
        stage_sum1   <= group_sum1;
    end

    // ------------------------------------------------------------------------
    // Direct output: one partition's term, rounded and saturated
    // ------------------------------------------------------------------------

    reg  [47:0] direct_term;
    wire [31:0] direct_result;
    wire        direct_first;
    wire        direct_last;

    integer partition;

    always @(*) begin
        direct_term = 48'd0;
        for (partition = 0; partition < 4; partition = partition + 1) begin
            direct_term = direct_term | ({48{mask2[partition]}} & bin_data[48*partition +: 48]);
        end
    end

    fde_combiner_round #(.WIDTH(24)) u_direct_re (
        .value  (direct_term[23:0]),
        .result (direct_result[15:0])
    );

    fde_combiner_round #(.WIDTH(24)) u_direct_im (
        .value  (direct_term[47:24]),
        .result (direct_result[31:16])
    );

    assign direct_first = |(bin_first & mask2);
    assign direct_last  = |(bin_last & mask2);

    // ------------------------------------------------------------------------
    // Stage 2: rounding and saturation
    // ------------------------------------------------------------------------

    wire [31:0] result0;
    wire [31:0] result1;

    fde_combiner_round #(.WIDTH(27)) u_round0_re (
        .value  (stage_sum0[26:0]),
        .result (result0[15:0])
    );

    fde_combiner_round #(.WIDTH(27)) u_round0_im (
        .value  (stage_sum0[53:27]),
        .result (result0[31:16])
    );

    fde_combiner_round #(.WIDTH(27)) u_round1_re (
        .value  (stage_sum1[26:0]),
        .result (result1[15:0])
    );

    fde_combiner_round #(.WIDTH(27)) u_round1_im (
        .value  (stage_sum1[53:27]),
        .result (result1[31:16])
    );

    // ------------------------------------------------------------------------
    // Destinations
    // ------------------------------------------------------------------------

    wire to_eq0;
    wire to_eq1;
    wire to_eq2;
    wire to_load0;
    wire to_load1;
    wire to_staging0;
    wire to_staging1;

    assign to_eq0      = stage_valid0 & eq0;
    assign to_eq1      = stage_valid1 & eq1;
    assign to_eq2      = valid2;
    assign to_load0    = stage_valid0 & load0;
    assign to_load1    = stage_valid1 & load1;
    assign to_staging0 = stage_valid0 & stage_write0;
    assign to_staging1 = stage_valid1 & stage_write1;

    reg         eq_valid_q;
    reg  [31:0] eq_data_q;
    reg         eq_first_q;
    reg         eq_last_q;

    always @(posedge clk_core) begin
        if (reset) begin
            eq_valid_q <= 1'b0;
        end else begin
            eq_valid_q <= to_eq0 | to_eq1 | to_eq2;
        end
    end

    always @(posedge clk_core) begin
        if (direct) begin
            eq_data_q  <= direct_result;
            eq_first_q <= direct_first;
            eq_last_q  <= direct_last;
        end else if (eq0) begin
            eq_data_q  <= result0;
            eq_first_q <= stage_first0;
            eq_last_q  <= stage_last0;
        end else begin
            eq_data_q  <= result1;
            eq_first_q <= stage_first1;
            eq_last_q  <= stage_last1;
        end
    end

    assign eq_push       = eq_valid_q;
    assign eq_push_data  = eq_data_q;
    assign eq_push_first = eq_first_q;
    assign eq_push_last  = eq_last_q;

    reg  [3:0]  ld_valid_q;
    reg  [31:0] ld_data_q;

    always @(posedge clk_core) begin
        if (reset) begin
            ld_valid_q <= 4'd0;
        end else begin
            ld_valid_q[0] <= (to_load0 & (dest0[1:0] == 2'd0)) | (to_load1 & (dest1[1:0] == 2'd0));
            ld_valid_q[1] <= (to_load0 & (dest0[1:0] == 2'd1)) | (to_load1 & (dest1[1:0] == 2'd1));
            ld_valid_q[2] <= (to_load0 & (dest0[1:0] == 2'd2)) | (to_load1 & (dest1[1:0] == 2'd2));
            ld_valid_q[3] <= (to_load0 & (dest0[1:0] == 2'd3)) | (to_load1 & (dest1[1:0] == 2'd3));
        end
    end

    always @(posedge clk_core) begin
        if (load0) begin
            ld_data_q <= result0;
        end else begin
            ld_data_q <= result1;
        end
    end

    assign ld_valid = ld_valid_q;
    assign ld_data  = ld_data_q;

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    // Results for the staging buffer collect into a word, which is written
    // in the cycle after its fourth result.

    reg  [127:0] write_word;
    reg  [7:0]   write_addr;
    reg          staging_write;
    reg          write_last;

    wire         to_staging;
    wire [31:0]  staging_result;
    wire         staging_last;

    assign to_staging     = to_staging0 | to_staging1;
    assign staging_result = stage_write0 ? result0 : result1;
    assign staging_last   = stage_write0 ? stage_last0 : stage_last1;

    always @(posedge clk_core) begin
        if (to_staging) begin
            case (stage_bin)
                2'd0:    write_word[31:0]   <= staging_result;
                2'd1:    write_word[63:32]  <= staging_result;
                2'd2:    write_word[95:64]  <= staging_result;
                default: write_word[127:96] <= staging_result;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            staging_write <= 1'b0;
            write_last    <= 1'b0;
        end else begin
            staging_write <= to_staging & (stage_bin == 2'd3);
            write_last    <= to_staging & staging_last;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            write_addr <= 8'd0;
        end else if (slot_start) begin
            write_addr <= 8'd0;
        end else if (staging_write) begin
            write_addr <= write_addr + 8'd1;
        end
    end

    fde_sram_sp_256x128 u_staging (
        .clk     (clk_core),
        .en      (staging_read | staging_write),
        .we      (staging_write),
        .addr    (staging_write ? write_addr : read_word),
        .wr_data (write_word),
        .rd_data (staging_word)
    );

    // ------------------------------------------------------------------------
    // Slot completion
    // ------------------------------------------------------------------------

    reg finished0;
    reg finished1;
    reg finished2;

    always @(posedge clk_core) begin
        if (reset) begin
            finished0 <= 1'b1;
            finished1 <= 1'b1;
            finished2 <= 1'b1;
        end else if (slot_start) begin
            finished0 <= (g0_dest == DEST_NONE);
            finished1 <= (g1_dest == DEST_NONE);
            finished2 <= ~|g2_mask;
        end else begin
            if (stage_write0) begin
                finished0 <= finished0 | (staging_write & write_last);
            end else begin
                finished0 <= finished0 | (stage_valid0 & stage_last0);
            end
            if (stage_write1) begin
                finished1 <= finished1 | (staging_write & write_last);
            end else begin
                finished1 <= finished1 | (stage_valid1 & stage_last1);
            end
            finished2 <= finished2 | (valid2 & direct_last);
        end
    end

    assign done = finished0 & finished1 & finished2;

endmodule
