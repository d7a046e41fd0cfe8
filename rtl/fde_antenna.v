// ============================================================================
// fde_antenna.v
// One antenna partition: buffer, transform, weighted readout
// ============================================================================

module fde_antenna (
    input  wire         clk_core,
    input  wire         rst_core_n,

    // scan
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // samples
    input  wire         smp_valid,
    output wire         smp_ready,
    input  wire [23:0]  smp_data,

    // weights
    input  wire         wgt_valid,
    input  wire [7:0]   wgt_addr,
    input  wire [127:0] wgt_data,

    // twiddles
    input  wire         twd_valid,
    input  wire [7:0]   twd_addr,
    input  wire [31:0]  twd_data,
    output reg          twd_ready,

    // slot commands
    input  wire         seq_start,
    input  wire         seq_transform,
    input  wire         seq_inverse,
    input  wire [1:0]   seq_readout,
    input  wire [1:0]   seq_refill,
    input  wire [3:0]   seq_log2n,
    input  wire         seq_stall,
    output wire         seq_done,

    // bin stream
    output wire         bin_valid,
    output wire [47:0]  bin_data,
    output wire         bin_first,
    output wire         bin_last,

    // load stream
    input  wire         ld_valid,
    input  wire [31:0]  ld_data
);

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------

    reg reset;

    always @(posedge clk_core) begin
        reset <= ~rst_core_n;
    end

    reg          smp_valid_q;
    reg  [23:0]  smp_data_q;
    reg          ld_valid_q;
    reg  [31:0]  ld_data_q;
    reg          seq_start_q;
    reg          seq_stall_q;
    reg          seq_transform_q;
    reg          seq_inverse_q;
    reg  [1:0]   seq_readout_q;
    reg  [1:0]   seq_refill_q;
    reg  [3:0]   seq_log2n_q;
    reg          wgt_valid_q;
    reg  [7:0]   wgt_addr_q;
    reg  [127:0] wgt_data_q;
    reg          twd_pending;
    reg  [7:0]   twd_addr_q;
    reg  [31:0]  twd_data_q;

    always @(posedge clk_core) begin
        if (reset) begin
            smp_valid_q <= 1'b0;
            ld_valid_q  <= 1'b0;
            seq_start_q <= 1'b0;
            seq_stall_q <= 1'b0;
            wgt_valid_q <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            ld_valid_q  <= ld_valid;
            seq_start_q <= seq_start;
            seq_stall_q <= seq_stall;
            wgt_valid_q <= wgt_valid;
        end
    end

    always @(posedge clk_core) begin
        smp_data_q      <= smp_data;
        ld_data_q       <= ld_data;
        seq_transform_q <= seq_transform;
        seq_inverse_q   <= seq_inverse;
        seq_readout_q   <= seq_readout;
        seq_refill_q    <= seq_refill;
        seq_log2n_q     <= seq_log2n;
    end

    // A weight write waits at most one cycle behind a readout read, so its
    // boundary register holds the word until the next one arrives.
    always @(posedge clk_core) begin
        if (wgt_valid) begin
            wgt_addr_q <= wgt_addr;
            wgt_data_q <= wgt_data;
        end
    end

    // ------------------------------------------------------------------------
    // Slot control
    // ------------------------------------------------------------------------

    wire       engine_half;
    wire       engine_start;
    wire [3:0] engine_log2n;
    wire       engine_inverse;
    wire [3:0] engine_headroom;
    wire       engine_busy;
    wire [4:0] engine_shifts;
    wire       readout_start;
    wire       readout_weighted;
    wire [3:0] readout_log2n;
    wire [4:0] readout_shifts;
    wire       readout_busy;
    wire       refill_start;
    wire       refill_load;
    wire [3:0] refill_log2n;
    wire       refill_busy;
    wire [3:0] refill_headroom;

    fde_slot_ctrl u_slot_ctrl (
        .clk              (clk_core),
        .reset            (reset),
        .seq_start        (seq_start_q),
        .seq_transform    (seq_transform_q),
        .seq_inverse      (seq_inverse_q),
        .seq_readout      (seq_readout_q),
        .seq_refill       (seq_refill_q),
        .seq_log2n        (seq_log2n_q),
        .seq_done         (seq_done),
        .engine_half      (engine_half),
        .engine_start     (engine_start),
        .engine_log2n     (engine_log2n),
        .engine_inverse   (engine_inverse),
        .engine_headroom  (engine_headroom),
        .engine_busy      (engine_busy),
        .engine_shifts    (engine_shifts),
        .readout_start    (readout_start),
        .readout_weighted (readout_weighted),
        .readout_log2n    (readout_log2n),
        .readout_shifts   (readout_shifts),
        .readout_busy     (readout_busy),
        .refill_start     (refill_start),
        .refill_load      (refill_load),
        .refill_log2n     (refill_log2n),
        .refill_busy      (refill_busy),
        .refill_headroom  (refill_headroom)
    );

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    wire [3:0]   eng_rd_en;
    wire [27:0]  eng_rd_row;
    wire [255:0] eng_rd_data;
    wire [3:0]   eng_wr_en;
    wire [27:0]  eng_wr_row;
    wire [255:0] eng_wr_data;
    wire         engine_twd_ready;

    fde_engine u_engine (
        .clk_core  (clk_core),
        .reset     (reset),
        .scan_en   (scan_en),
        .start     (engine_start),
        .log2n     (engine_log2n),
        .inverse   (engine_inverse),
        .headroom  (engine_headroom),
        .busy      (engine_busy),
        .shifts    (engine_shifts),
        .rd_en     (eng_rd_en),
        .rd_row    (eng_rd_row),
        .rd_data   (eng_rd_data),
        .wr_en     (eng_wr_en),
        .wr_row    (eng_wr_row),
        .wr_data   (eng_wr_data),
        .twd_valid (twd_pending),
        .twd_addr  (twd_addr_q),
        .twd_data  (twd_data_q),
        .twd_ready (engine_twd_ready)
    );

    // ------------------------------------------------------------------------
    // Twiddle entry buffer
    // ------------------------------------------------------------------------

    wire twd_take;
    wire twd_consume;

    // One entry is held at the boundary until the engine is idle, and
    // twd_ready stays low while it waits. It is not passed on in a start
    // cycle, to keep the table update off the first twiddle reads.
    assign twd_take    = twd_valid & twd_ready;
    assign twd_consume = twd_pending & engine_twd_ready & ~engine_start;

    always @(posedge clk_core) begin
        if (reset) begin
            twd_pending <= 1'b0;
            twd_ready   <= 1'b0;
        end else begin
            twd_pending <= twd_take | (twd_pending & ~twd_consume);
            twd_ready   <= ~twd_take & ~(twd_pending & ~twd_consume);
        end
    end

    always @(posedge clk_core) begin
        if (twd_take) begin
            twd_addr_q <= twd_addr;
            twd_data_q <= twd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Sample buffer
    // ------------------------------------------------------------------------

    wire        out_rd_en;
    wire [1:0]  out_rd_bank;
    wire [6:0]  out_rd_row;
    wire [63:0] out_rd_data;
    wire        in_wr_en;
    wire [1:0]  in_wr_bank;
    wire [6:0]  in_wr_row;
    wire [63:0] in_wr_data;
    wire [63:0] in_wr_mask;

    fde_pingpong u_pingpong (
        .clk         (clk_core),
        .engine_half (engine_half),
        .eng_rd_en   (eng_rd_en),
        .eng_rd_row  (eng_rd_row),
        .eng_rd_data (eng_rd_data),
        .eng_wr_en   (eng_wr_en),
        .eng_wr_row  (eng_wr_row),
        .eng_wr_data (eng_wr_data),
        .out_rd_en   (out_rd_en),
        .out_rd_bank (out_rd_bank),
        .out_rd_row  (out_rd_row),
        .out_rd_data (out_rd_data),
        .in_wr_en    (in_wr_en),
        .in_wr_bank  (in_wr_bank),
        .in_wr_row   (in_wr_row),
        .in_wr_data  (in_wr_data),
        .in_wr_mask  (in_wr_mask)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    wire [10:0] released;

    fde_readout u_readout (
        .clk       (clk_core),
        .reset     (reset),
        .scan_en   (scan_en),
        .start     (readout_start),
        .weighted  (readout_weighted),
        .log2n     (readout_log2n),
        .shifts    (readout_shifts),
        .stall     (seq_stall_q),
        .busy      (readout_busy),
        .released  (released),
        .rd_en     (out_rd_en),
        .rd_bank   (out_rd_bank),
        .rd_row    (out_rd_row),
        .rd_data   (out_rd_data),
        .wgt_valid (wgt_valid_q),
        .wgt_addr  (wgt_addr_q),
        .wgt_data  (wgt_data_q),
        .bin_valid (bin_valid),
        .bin_data  (bin_data),
        .bin_first (bin_first),
        .bin_last  (bin_last)
    );

    // ------------------------------------------------------------------------
    // Fill and load
    // ------------------------------------------------------------------------

    fde_fill u_fill (
        .clk       (clk_core),
        .reset     (reset),
        .start     (refill_start),
        .load      (refill_load),
        .log2n     (refill_log2n),
        .released  (released),
        .busy      (refill_busy),
        .headroom  (refill_headroom),
        .smp_valid (smp_valid_q),
        .smp_data  (smp_data_q),
        .smp_ready (smp_ready),
        .ld_valid  (ld_valid_q),
        .ld_data   (ld_data_q),
        .wr_en     (in_wr_en),
        .wr_bank   (in_wr_bank),
        .wr_row    (in_wr_row),
        .wr_data   (in_wr_data),
        .wr_mask   (in_wr_mask)
    );

endmodule
