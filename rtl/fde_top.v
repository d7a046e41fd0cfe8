// ============================================================================
// fde_top.v
// Four-antenna frequency-domain equalizer, top level
// ============================================================================

module fde_top #(
    parameter LANES = 1
) (
    input  wire         clk_core,
    input  wire         clk_cfg,
    input  wire         rst_core_n,
    input  wire         rst_cfg_n,

    input  wire [3:0]   smp_valid,
    output wire [3:0]   smp_ready,
    input  wire [95:0]  smp_data,

    input  wire         est_valid,
    output wire         est_ready,
    input  wire [1:0]   est_antenna,
    input  wire [7:0]   est_addr,
    input  wire [127:0] est_data,

    output wire         eq_valid,
    input  wire         eq_ready,
    output wire [31:0]  eq_data,
    output wire         eq_first,
    output wire         eq_last,

    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [5:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_ack,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         scan_cfg_in,
    output wire         scan_cfg_out
);

    // ==========================================================================
    //  Resets
    // ==========================================================================
    wire core_reset_n;
    wire cfg_reset_n;
    reg  core_reset;
    reg  cfg_reset;

    fde_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_reset_n)
    );

    fde_reset_sync u_reset_cfg (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .rst_out_n (cfg_reset_n)
    );

    always @(posedge clk_core) begin
        core_reset <= ~core_reset_n;
    end

    always @(posedge clk_cfg) begin
        cfg_reset <= ~cfg_reset_n;
    end

    // ==========================================================================
    //  Register port
    // ==========================================================================
    wire        link_req;
    wire        link_we;
    wire [5:0]  link_addr;
    wire [31:0] link_wdata;
    wire        link_ack;
    wire [31:0] link_rdata;
    wire        port_ack;

    fde_cfg_port u_cfg_port (
        .clk_cfg      (clk_cfg),
        .reset        (cfg_reset),
        .core_reset_n (core_reset_n),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .cfg_ack      (port_ack),
        .link_req     (link_req),
        .link_we      (link_we),
        .link_addr    (link_addr),
        .link_wdata   (link_wdata),
        .link_ack     (link_ack),
        .link_rdata   (link_rdata)
    );

    wire        ctrl_run;
    wire        ctrl_mode;
    wire [3:0]  ctrl_log2n;
    wire        flush_request;
    wire [31:0] noise_var;
    wire [3:0]  est_shift;
    wire [3:0]  ant_en;
    wire [3:0]  antenna_mask;
    wire        status_idle;
    wire        status_weights_valid;
    wire        status_flushing;
    wire        block_in;
    wire        block_out;
    wire [3:0]  twd_valid;
    wire [7:0]  twd_addr;
    wire [31:0] twd_data;
    wire [3:0]  twd_ready;

    fde_regs u_regs (
        .clk_core             (clk_core),
        .reset                (core_reset),
        .link_req             (link_req),
        .link_we              (link_we),
        .link_addr            (link_addr),
        .link_wdata           (link_wdata),
        .link_ack             (link_ack),
        .link_rdata           (link_rdata),
        .ctrl_run             (ctrl_run),
        .ctrl_mode            (ctrl_mode),
        .ctrl_log2n           (ctrl_log2n),
        .flush_request        (flush_request),
        .noise_var            (noise_var),
        .est_shift            (est_shift),
        .ant_en               (ant_en),
        .status_idle          (status_idle),
        .status_weights_valid (status_weights_valid),
        .status_flushing      (status_flushing),
        .block_in             (block_in),
        .block_out            (block_out),
        .twd_valid            (twd_valid),
        .twd_addr             (twd_addr),
        .twd_data             (twd_data),
        .twd_ready            (twd_ready)
    );

    // ==========================================================================
    //  Sequencer
    // ==========================================================================
    wire [3:0]  fill_open;
    wire [3:0]  fill_pad;
    wire [3:0]  partition_smp_ready;
    wire        seq_start;
    wire [3:0]  seq_transform;
    wire [3:0]  seq_inverse;
    wire [7:0]  seq_readout;
    wire [7:0]  seq_refill;
    wire [3:0]  seq_log2n;
    wire        seq_stall;
    wire [3:0]  seq_done;
    wire [3:0]  g0_mask;
    wire        g0_staging;
    wire [2:0]  g0_dest;
    wire [3:0]  g1_mask;
    wire        g1_staging;
    wire [2:0]  g1_dest;
    wire [3:0]  g2_mask;
    wire        combiner_done;
    wire        eq_stall;
    wire        eq_empty;
    wire        chinv_run;
    wire [3:0]  chinv_log2n;
    wire        chinv_busy;
    wire        sweep_done;
    wire        sequencer_idle;

    fde_sequencer u_sequencer (
        .clk_core             (clk_core),
        .reset                (core_reset),
        .ctrl_run             (ctrl_run),
        .ctrl_mode            (ctrl_mode),
        .ctrl_log2n           (ctrl_log2n),
        .flush_request        (flush_request),
        .ant_en               (ant_en),
        .antenna_mask         (antenna_mask),
        .smp_valid            (sample_valid),
        .smp_ready            (partition_smp_ready),
        .fill_open            (fill_open),
        .fill_pad             (fill_pad),
        .seq_start            (seq_start),
        .seq_transform        (seq_transform),
        .seq_inverse          (seq_inverse),
        .seq_readout          (seq_readout),
        .seq_refill           (seq_refill),
        .seq_log2n            (seq_log2n),
        .seq_stall            (seq_stall),
        .seq_done             (seq_done),
        .g0_mask              (g0_mask),
        .g0_staging           (g0_staging),
        .g0_dest              (g0_dest),
        .g1_mask              (g1_mask),
        .g1_staging           (g1_staging),
        .g1_dest              (g1_dest),
        .g2_mask              (g2_mask),
        .combiner_done        (combiner_done),
        .eq_stall             (eq_stall),
        .eq_empty             (eq_empty),
        .chinv_run            (chinv_run),
        .chinv_log2n          (chinv_log2n),
        .chinv_busy           (chinv_busy),
        .sweep_done           (sweep_done),
        .status_idle          (sequencer_idle),
        .status_weights_valid (status_weights_valid),
        .status_flushing      (status_flushing),
        .block_in             (block_in)
    );

    // ==========================================================================
    //  Sample registers
    // ==========================================================================
    // Samples are registered at the west edge, so that no port path crosses a
    // partition. The spare entry keeps the rate while smp_ready is a flop.
    wire [3:0]  sample_port_ready;
    wire [3:0]  sample_valid;
    wire [95:0] sample_data;

    genvar antenna;
    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_sample
            fde_sample_skid u_skid (
                .clk_core  (clk_core),
                .reset     (core_reset),
                .in_take   (smp_valid[antenna] & smp_ready[antenna]),
                .in_ready  (sample_port_ready[antenna]),
                .in_data   (smp_data[24*antenna+23:24*antenna]),
                .out_valid (sample_valid[antenna]),
                .out_ready (partition_smp_ready[antenna] & fill_open[antenna]),
                .out_data  (sample_data[24*antenna+23:24*antenna])
            );
        end
    endgenerate

    assign status_idle = sequencer_idle & ~(|sample_valid);

    // ==========================================================================
    //  Estimates and channel inverse
    // ==========================================================================
    wire         est_unit_ready;
    wire         est_rd_en;
    wire [7:0]   est_rd_addr;
    wire [511:0] est_rd_data;
    wire         wgt_valid;
    wire [7:0]   wgt_addr;
    wire [511:0] wgt_data;

    fde_estimates u_estimates (
        .clk_core    (clk_core),
        .reset       (core_reset),
        .est_valid   (est_valid),
        .est_ready   (est_unit_ready),
        .est_antenna (est_antenna),
        .est_addr    (est_addr),
        .est_data    (est_data),
        .rd_en       (est_rd_en),
        .rd_addr     (est_rd_addr),
        .rd_data     (est_rd_data)
    );

    fde_chinv #(
        .LANES (LANES)
    ) u_chinv (
        .clk_core   (clk_core),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .run        (chinv_run),
        .log2n      (chinv_log2n),
        .noise_var  (noise_var),
        .est_shift  (est_shift),
        .antenna_mask (antenna_mask),
        .rd_en      (est_rd_en),
        .rd_addr    (est_rd_addr),
        .rd_data    (est_rd_data),
        .wgt_valid  (wgt_valid),
        .wgt_addr   (wgt_addr),
        .wgt_data   (wgt_data),
        .sweep_done (sweep_done),
        .busy       (chinv_busy)
    );

    // ==========================================================================
    //  Partitions
    // ==========================================================================
    // A masked antenna's fill is fed every cycle it is open, so its partition
    // keeps the schedule without a source.
    wire [3:0]   partition_smp_valid = ((sample_valid | ~antenna_mask) & fill_open) | fill_pad;
    wire [3:0]   bin_valid;
    wire [191:0] bin_data;
    wire [3:0]   bin_first;
    wire [3:0]   bin_last;
    wire [3:0]   ld_valid;
    wire [31:0]  ld_data;
    wire [7:0]   chain_0_1;
    wire [7:0]   chain_1_2;
    wire [7:0]   chain_2_3;
    wire [7:0]   chain_3_top;

    fde_antenna u_antenna0 (
        .clk_core      (clk_core),
        .rst_core_n    (core_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (chain_0_1),
        .smp_valid     (partition_smp_valid[0]),
        .smp_ready     (partition_smp_ready[0]),
        .smp_data      (sample_data[23:0]),
        .wgt_valid     (wgt_valid),
        .wgt_addr      (wgt_addr),
        .wgt_data      (wgt_data[127:0]),
        .twd_valid     (twd_valid[0]),
        .twd_addr      (twd_addr),
        .twd_data      (twd_data),
        .twd_ready     (twd_ready[0]),
        .seq_start     (seq_start),
        .seq_transform (seq_transform[0]),
        .seq_inverse   (seq_inverse[0]),
        .seq_readout   (seq_readout[1:0]),
        .seq_refill    (seq_refill[1:0]),
        .seq_log2n     (seq_log2n),
        .seq_stall     (seq_stall),
        .seq_done      (seq_done[0]),
        .bin_valid     (bin_valid[0]),
        .bin_data      (bin_data[47:0]),
        .bin_first     (bin_first[0]),
        .bin_last      (bin_last[0]),
        .ld_valid      (ld_valid[0]),
        .ld_data       (ld_data)
    );

    fde_antenna u_antenna1 (
        .clk_core      (clk_core),
        .rst_core_n    (core_reset_n),
        .scan_en       (scan_en),
        .scan_in       (chain_0_1),
        .scan_out      (chain_1_2),
        .smp_valid     (partition_smp_valid[1]),
        .smp_ready     (partition_smp_ready[1]),
        .smp_data      (sample_data[47:24]),
        .wgt_valid     (wgt_valid),
        .wgt_addr      (wgt_addr),
        .wgt_data      (wgt_data[255:128]),
        .twd_valid     (twd_valid[1]),
        .twd_addr      (twd_addr),
        .twd_data      (twd_data),
        .twd_ready     (twd_ready[1]),
        .seq_start     (seq_start),
        .seq_transform (seq_transform[1]),
        .seq_inverse   (seq_inverse[1]),
        .seq_readout   (seq_readout[3:2]),
        .seq_refill    (seq_refill[3:2]),
        .seq_log2n     (seq_log2n),
        .seq_stall     (seq_stall),
        .seq_done      (seq_done[1]),
        .bin_valid     (bin_valid[1]),
        .bin_data      (bin_data[95:48]),
        .bin_first     (bin_first[1]),
        .bin_last      (bin_last[1]),
        .ld_valid      (ld_valid[1]),
        .ld_data       (ld_data)
    );

    fde_antenna u_antenna2 (
        .clk_core      (clk_core),
        .rst_core_n    (core_reset_n),
        .scan_en       (scan_en),
        .scan_in       (chain_1_2),
        .scan_out      (chain_2_3),
        .smp_valid     (partition_smp_valid[2]),
        .smp_ready     (partition_smp_ready[2]),
        .smp_data      (sample_data[71:48]),
        .wgt_valid     (wgt_valid),
        .wgt_addr      (wgt_addr),
        .wgt_data      (wgt_data[383:256]),
        .twd_valid     (twd_valid[2]),
        .twd_addr      (twd_addr),
        .twd_data      (twd_data),
        .twd_ready     (twd_ready[2]),
        .seq_start     (seq_start),
        .seq_transform (seq_transform[2]),
        .seq_inverse   (seq_inverse[2]),
        .seq_readout   (seq_readout[5:4]),
        .seq_refill    (seq_refill[5:4]),
        .seq_log2n     (seq_log2n),
        .seq_stall     (seq_stall),
        .seq_done      (seq_done[2]),
        .bin_valid     (bin_valid[2]),
        .bin_data      (bin_data[143:96]),
        .bin_first     (bin_first[2]),
        .bin_last      (bin_last[2]),
        .ld_valid      (ld_valid[2]),
        .ld_data       (ld_data)
    );

    fde_antenna u_antenna3 (
        .clk_core      (clk_core),
        .rst_core_n    (core_reset_n),
        .scan_en       (scan_en),
        .scan_in       (chain_2_3),
        .scan_out      (chain_3_top),
        .smp_valid     (partition_smp_valid[3]),
        .smp_ready     (partition_smp_ready[3]),
        .smp_data      (sample_data[95:72]),
        .wgt_valid     (wgt_valid),
        .wgt_addr      (wgt_addr),
        .wgt_data      (wgt_data[511:384]),
        .twd_valid     (twd_valid[3]),
        .twd_addr      (twd_addr),
        .twd_data      (twd_data),
        .twd_ready     (twd_ready[3]),
        .seq_start     (seq_start),
        .seq_transform (seq_transform[3]),
        .seq_inverse   (seq_inverse[3]),
        .seq_readout   (seq_readout[7:6]),
        .seq_refill    (seq_refill[7:6]),
        .seq_log2n     (seq_log2n),
        .seq_stall     (seq_stall),
        .seq_done      (seq_done[3]),
        .bin_valid     (bin_valid[3]),
        .bin_data      (bin_data[191:144]),
        .bin_first     (bin_first[3]),
        .bin_last      (bin_last[3]),
        .ld_valid      (ld_valid[3]),
        .ld_data       (ld_data)
    );

    // ==========================================================================
    //  Crossbar channel registers
    // ==========================================================================
    // Partition 3 is too far from the combiner for one cycle, so every
    // partition's bin_ and ld_ paths get one register and stay in lockstep.
    reg  [3:0]   bin_valid_q;
    reg  [191:0] bin_data_q;
    reg  [3:0]   bin_first_q;
    reg  [3:0]   bin_last_q;
    reg  [3:0]   ld_valid_q;
    reg  [31:0]  ld_data_q;
    wire [3:0]   combiner_ld_valid;
    wire [31:0]  combiner_ld_data;

    always @(posedge clk_core) begin
        if (core_reset) begin
            bin_valid_q <= 4'b0000;
            ld_valid_q  <= 4'b0000;
        end else begin
            bin_valid_q <= bin_valid;
            ld_valid_q  <= combiner_ld_valid;
        end
    end

    always @(posedge clk_core) begin
        bin_data_q  <= bin_data;
        bin_first_q <= bin_first;
        bin_last_q  <= bin_last;
        ld_data_q   <= combiner_ld_data;
    end

    assign ld_valid = ld_valid_q;
    assign ld_data  = ld_data_q;

    // ==========================================================================
    //  Combiner and output
    // ==========================================================================
    // The credit covers every bin still pushed after stall rises: seq_stall
    // boundary register 1, readout issue to bin_valid 5, channel register 1,
    // combiner 2, stall register 1, plus one spare.
    localparam READOUT_LATENCY = 5;
    localparam CREDIT          = READOUT_LATENCY + 6;
    localparam DEPTH           = CREDIT + 2;

    wire        push;
    wire [31:0] push_data;
    wire        push_first;
    wire        push_last;
    wire        eq_unit_valid;

    fde_combiner u_combiner (
        .clk_core      (clk_core),
        .reset         (core_reset),
        .slot_start    (seq_start),
        .g0_mask       (g0_mask),
        .g0_staging    (g0_staging),
        .g0_dest       (g0_dest),
        .g1_mask       (g1_mask),
        .g1_staging    (g1_staging),
        .g1_dest       (g1_dest),
        .g2_mask       (g2_mask),
        .bin_valid     (bin_valid_q),
        .bin_data      (bin_data_q),
        .bin_first     (bin_first_q),
        .bin_last      (bin_last_q),
        .eq_push       (push),
        .eq_push_data  (push_data),
        .eq_push_first (push_first),
        .eq_push_last  (push_last),
        .ld_valid      (combiner_ld_valid),
        .ld_data       (combiner_ld_data),
        .done          (combiner_done)
    );

    fde_eq_out #(
        .DEPTH  (DEPTH),
        .CREDIT (CREDIT)
    ) u_eq_out (
        .clk_core   (clk_core),
        .reset      (core_reset),
        .push       (push),
        .push_data  (push_data),
        .push_first (push_first),
        .push_last  (push_last),
        .eq_valid   (eq_unit_valid),
        .eq_ready   (eq_ready),
        .eq_data    (eq_data),
        .eq_first   (eq_first),
        .eq_last    (eq_last),
        .stall      (eq_stall),
        .empty      (eq_empty)
    );

    // ==========================================================================
    //  Ports
    // ==========================================================================
    // Handshake outputs are gated by the synchronizer outputs themselves, so
    // they drop in the cycle a reset asserts, ahead of the registered reset.
    assign smp_ready = sample_port_ready & {4{core_reset_n}} & antenna_mask;
    assign est_ready = est_unit_ready & core_reset_n;
    assign eq_valid  = eq_unit_valid & core_reset_n;
    assign cfg_ack   = port_ack & cfg_reset_n;
    assign block_out = eq_valid & eq_ready & eq_last;

    // Chains are stitched after placement: the top's own clk_core chains go
    // between partition 3 and scan_out, and its clk_cfg flops form a chain of
    // their own between scan_cfg_in and scan_cfg_out.
    assign scan_out     = 8'b0000_0000;
    assign scan_cfg_out = 1'b0;

endmodule
