// ============================================================================
// fde_fill.v
// Sample fill and block load into the refill half
// ============================================================================

module fde_fill (
    input  wire        clk,
    input  wire        reset,

    // job
    input  wire        start,
    input  wire        load,
    input  wire [3:0]  log2n,
    input  wire [10:0] released,
    output wire        busy,
    output wire [3:0]  headroom,

    // sample and load streams, already registered at the boundary
    input  wire        smp_valid,
    input  wire [23:0] smp_data,
    output wire        smp_ready,
    input  wire        ld_valid,
    input  wire [31:0] ld_data,

    // buffer write port
    output wire        wr_en,
    output wire [1:0]  wr_bank,
    output wire [6:0]  wr_row,
    output wire [63:0] wr_data,
    output wire [63:0] wr_mask
);

    reg         active;
    reg         load_mode;
    reg  [10:0] size;
    reg  [10:0] count;
    reg  [14:0] magnitude;
    reg         ready;
    reg         ready_seen;

    wire        fill_take;
    wire        load_take;
    wire        take;
    wire [10:0] committed;
    wire [10:0] limit;
    wire [15:0] fill_i;
    wire [15:0] fill_q;
    wire [31:0] sample;
    wire [14:0] sample_magnitude;

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (count == size) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            load_mode <= 1'b0;
            size      <= 11'd0;
        end else if (start) begin
            load_mode <= load;
            size      <= 11'd1 << log2n;
        end
    end

    assign busy = active & (count != size);

    // ------------------------------------------------------------------------
    // Sample handshake
    // ------------------------------------------------------------------------

    // smp_ready is a boundary register and its transfer is seen one cycle
    // later through smp_valid, so the count of committed samples includes
    // the transfer seen now and the one that the present ready may allow.
    assign fill_take = busy & ~load_mode & smp_valid & ready_seen;
    assign load_take = busy & load_mode & ld_valid;
    assign take      = fill_take | load_take;

    assign committed = count + {10'd0, fill_take} + {10'd0, ready};
    assign limit     = (released < size) ? released : size;

    always @(posedge clk) begin
        if (reset) begin
            ready      <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            ready      <= busy & ~load_mode & (committed < limit);
            ready_seen <= ready;
        end
    end

    assign smp_ready = ready;

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            count <= 11'd0;
        end else if (start) begin
            count <= 11'd0;
        end else if (take) begin
            count <= count + 11'd1;
        end
    end

    assign fill_i = {smp_data[11], smp_data[11:0], 3'b000};
    assign fill_q = {smp_data[23], smp_data[23:12], 3'b000};
    assign sample = load_mode ? ld_data : {fill_q, fill_i};

    fde_bank_map u_bank_map (
        .address (count[9:0]),
        .bank    (wr_bank),
        .row     (wr_row)
    );

    assign wr_en   = take;
    assign wr_data = {sample, sample};
    assign wr_mask = {{32{count[0]}}, {32{~count[0]}}};

    // ------------------------------------------------------------------------
    // Block headroom
    // ------------------------------------------------------------------------

    // The OR of every value's magnitude bits has as many leading zeros as
    // the smallest headroom of the block.
    assign sample_magnitude = (sample[14:0] ^ {15{sample[15]}}) | (sample[30:16] ^ {15{sample[31]}});

    always @(posedge clk) begin
        if (reset) begin
            magnitude <= 15'd0;
        end else if (start) begin
            magnitude <= 15'd0;
        end else if (take) begin
            magnitude <= magnitude | sample_magnitude;
        end
    end

    assign headroom = magnitude[14] ? 4'd0  :
                      magnitude[13] ? 4'd1  :
                      magnitude[12] ? 4'd2  :
                      magnitude[11] ? 4'd3  :
                      magnitude[10] ? 4'd4  :
                      magnitude[9]  ? 4'd5  :
                      magnitude[8]  ? 4'd6  :
                      magnitude[7]  ? 4'd7  :
                      magnitude[6]  ? 4'd8  :
                      magnitude[5]  ? 4'd9  :
                      magnitude[4]  ? 4'd10 :
                      magnitude[3]  ? 4'd11 :
                      magnitude[2]  ? 4'd12 :
                      magnitude[1]  ? 4'd13 :
                      magnitude[0]  ? 4'd14 :
                                      4'd15;

endmodule
