// ============================================================================
// fde_readout.v
// Bin readout with weight multiply and output scaling
// ============================================================================

module fde_readout (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // job
    input  wire         start,
    input  wire         weighted,
    input  wire [3:0]   log2n,
    input  wire [4:0]   shifts,
    input  wire         stall,
    output wire         busy,
    output wire [10:0]  released,

    // buffer read port
    output wire         rd_en,
    output wire [1:0]   rd_bank,
    output wire [6:0]   rd_row,
    input  wire [63:0]  rd_data,

    // weight writes, already registered at the boundary
    input  wire         wgt_valid,
    input  wire [7:0]   wgt_addr,
    input  wire [127:0] wgt_data,

    // bin stream
    output reg          bin_valid,
    output reg  [47:0]  bin_data,
    output reg          bin_first,
    output reg          bin_last
);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    reg         issuing;
    reg         weighted_mode;
    reg  [3:0]  size_log2;
    reg  [4:0]  block_shifts;
    reg  [10:0] size;
    reg  [10:0] address;

    wire        issue;
    wire        issue_last;

    assign issue      = issuing & ~stall;
    assign issue_last = (address == size - 11'd1);

    always @(posedge clk) begin
        if (reset) begin
            issuing <= 1'b0;
        end else if (start) begin
            issuing <= 1'b1;
        end else if (issue & issue_last) begin
            issuing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            address <= 11'd0;
        end else if (start) begin
            address <= 11'd0;
        end else if (issue) begin
            address <= address + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            weighted_mode <= 1'b0;
            size_log2     <= 4'd0;
            block_shifts  <= 5'd0;
            size          <= 11'd0;
        end else if (start) begin
            weighted_mode <= weighted;
            size_log2     <= log2n;
            block_shifts  <= shifts;
            size          <= 11'd1 << log2n;
        end
    end

    // A buffer word is read on its even address and held for the odd one.
    fde_bank_map u_bank_map (
        .address (address[9:0]),
        .bank    (rd_bank),
        .row     (rd_row)
    );

    assign rd_en    = issue & ~address[0];
    assign released = issuing ? (address + {10'd0, address[0]}) : 11'd1024;

    // ------------------------------------------------------------------------
    // Weight store
    // ------------------------------------------------------------------------

    reg          write_pending;

    wire         weight_read;
    wire         weight_write;
    wire [127:0] weight_word;

    // A weight word is read on its first bin and held for the other three.
    // A write waits one cycle at most behind a read, because writes come at
    // most every fourth cycle.
    assign weight_read  = issue & weighted_mode & (address[1:0] == 2'd0);
    assign weight_write = (wgt_valid | write_pending) & ~weight_read;

    always @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= (wgt_valid | write_pending) & weight_read;
        end
    end

    fde_sram_sp_256x128 u_weights (
        .clk     (clk),
        .en      (weight_read | weight_write),
        .we      (~weight_read),
        .addr    (weight_read ? address[9:2] : wgt_addr),
        .wr_data (wgt_data),
        .rd_data (weight_word)
    );

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    reg  valid_read;
    reg  valid_select;
    reg  valid_product;
    reg  valid_sum;
    wire pipeline_enable;

    always @(posedge clk) begin
        if (reset) begin
            valid_read    <= 1'b0;
            valid_select  <= 1'b0;
            valid_product <= 1'b0;
            valid_sum     <= 1'b0;
        end else begin
            valid_read    <= issue;
            valid_select  <= valid_read;
            valid_product <= valid_select;
            valid_sum     <= valid_product;
        end
    end

    assign busy            = issuing | valid_read | valid_select | valid_product | valid_sum;
    assign pipeline_enable = issue | valid_read | valid_select | valid_product | valid_sum;

    wire gclk;

    fde_clock_gate u_clock_gate (
        .clk     (clk),
        .reset   (reset),
        .enable  (pipeline_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Read: lane and bin select
    // ------------------------------------------------------------------------

    reg        read_lane;
    reg [1:0]  read_bin;
    reg        read_first;
    reg        read_last;

    always @(posedge gclk) begin
        read_lane  <= address[0];
        read_bin   <= address[1:0];
        read_first <= (address == 11'd0);
        read_last  <= issue_last;
    end

    // ------------------------------------------------------------------------
    // Select: sample and weight
    // ------------------------------------------------------------------------

    reg [31:0] select_sample;
    reg [31:0] select_weight;
    reg        select_first;
    reg        select_last;

    wire [5:0]  unweighted_exponent;
    wire [31:0] unit_weight;

    // The unweighted readout multiplies by one and takes f = ceil(n/2) + 13,
    // which gives its scale shifts + 6 - ceil(n/2) through the weighted path.
    assign unweighted_exponent = {3'b000, size_log2[3:1]} + {5'd0, size_log2[0]} + 6'd13;
    assign unit_weight         = {unweighted_exponent, 13'd0, 13'd1};

    always @(posedge gclk) begin
        select_sample <= read_lane ? rd_data[63:32] : rd_data[31:0];
        select_weight <= weighted_mode ? weight_word[32 * read_bin +: 32] : unit_weight;
        select_first  <= read_first;
        select_last   <= read_last;
    end

    // ------------------------------------------------------------------------
    // Product: split partial products
    // ------------------------------------------------------------------------

    // Each product is taken in two parts over the weight's upper seven and
    // lower six bits, so that no stage holds a full multiply.
    wire signed [15:0] sample_i;
    wire signed [15:0] sample_q;
    wire signed [6:0]  weight_i_high;
    wire signed [6:0]  weight_q_high;
    wire signed [6:0]  weight_i_low;
    wire signed [6:0]  weight_q_low;
    wire        [5:0]  weight_exponent;
    wire signed [7:0]  scale_raw;

    assign sample_i        = select_sample[15:0];
    assign sample_q        = select_sample[31:16];
    assign weight_i_high   = select_weight[12:6];
    assign weight_i_low    = {1'b0, select_weight[5:0]};
    assign weight_q_high   = select_weight[25:19];
    assign weight_q_low    = {1'b0, select_weight[18:13]};
    assign weight_exponent = select_weight[31:26];

    // Right shift of the term placed 24 bits up: f + 5 - shifts
    assign scale_raw = $signed({2'b00, weight_exponent}) + 8'sd5 - $signed({3'b000, block_shifts});

    reg signed [22:0] product_ii_high;
    reg signed [22:0] product_qq_high;
    reg signed [22:0] product_iq_high;
    reg signed [22:0] product_qi_high;
    reg signed [21:0] product_ii_low;
    reg signed [21:0] product_qq_low;
    reg signed [21:0] product_iq_low;
    reg signed [21:0] product_qi_low;
    reg        [5:0]  product_scale;
    reg               product_first;
    reg               product_last;

    always @(posedge gclk) begin
        product_ii_high <= sample_i * weight_i_high;
        product_qq_high <= sample_q * weight_q_high;
        product_iq_high <= sample_i * weight_q_high;
        product_qi_high <= sample_q * weight_i_high;
        product_ii_low  <= sample_i * weight_i_low;
        product_qq_low  <= sample_q * weight_q_low;
        product_iq_low  <= sample_i * weight_q_low;
        product_qi_low  <= sample_q * weight_i_low;
        product_scale   <= scale_raw[7] ? 6'd0 : (scale_raw[6] ? 6'd63 : scale_raw[5:0]);
        product_first   <= select_first;
        product_last    <= select_last;
    end

    // ------------------------------------------------------------------------
    // Sum: complex product
    // ------------------------------------------------------------------------

    wire signed [23:0] high_re;
    wire signed [23:0] high_im;
    wire signed [22:0] low_re;
    wire signed [22:0] low_im;
    wire signed [29:0] sum_re;
    wire signed [29:0] sum_im;

    assign high_re = {product_ii_high[22], product_ii_high} - {product_qq_high[22], product_qq_high};
    assign high_im = {product_iq_high[22], product_iq_high} + {product_qi_high[22], product_qi_high};
    assign low_re  = {product_ii_low[21], product_ii_low} - {product_qq_low[21], product_qq_low};
    assign low_im  = {product_iq_low[21], product_iq_low} + {product_qi_low[21], product_qi_low};

    assign sum_re = {high_re, 6'd0} + {{7{low_re[22]}}, low_re};
    assign sum_im = {high_im, 6'd0} + {{7{low_im[22]}}, low_im};

    reg signed [29:0] term_re;
    reg signed [29:0] term_im;
    reg        [5:0]  term_scale;
    reg               term_first;
    reg               term_last;

    always @(posedge gclk) begin
        term_re    <= sum_re;
        term_im    <= sum_im;
        term_scale <= product_scale;
        term_first <= product_first;
        term_last  <= product_last;
    end

    // ------------------------------------------------------------------------
    // Scale: shift and saturate to Q5.19
    // ------------------------------------------------------------------------

    wire signed [53:0] shifted_re;
    wire signed [53:0] shifted_im;
    wire        [23:0] output_re;
    wire        [23:0] output_im;

    assign shifted_re = $signed({term_re, 24'd0}) >>> term_scale;
    assign shifted_im = $signed({term_im, 24'd0}) >>> term_scale;

    assign output_re = (&shifted_re[53:23] | ~|shifted_re[53:23]) ? shifted_re[23:0] : {shifted_re[53], {23{~shifted_re[53]}}};
    assign output_im = (&shifted_im[53:23] | ~|shifted_im[53:23]) ? shifted_im[23:0] : {shifted_im[53], {23{~shifted_im[53]}}};

    always @(posedge gclk) begin
        bin_data <= {output_im, output_re};
    end

    always @(posedge clk) begin
        if (reset) begin
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
            bin_last  <= 1'b0;
        end else begin
            bin_valid <= valid_sum;
            bin_first <= valid_sum & term_first;
            bin_last  <= valid_sum & term_last;
        end
    end

endmodule
