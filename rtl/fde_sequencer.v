// ============================================================================
// fde_sequencer.v
// Slot schedule for OFDM and single carrier
// ============================================================================

module fde_sequencer (
    input  wire        clk_core,
    input  wire        reset,

    input  wire        ctrl_run,
    input  wire        ctrl_mode,
    input  wire [3:0]  ctrl_log2n,
    input  wire        flush_request,
    input  wire [3:0]  ant_en,
    output wire [3:0]  antenna_mask,

    input  wire [3:0]  smp_valid,
    input  wire [3:0]  smp_ready,
    output wire [3:0]  fill_open,
    output wire [3:0]  fill_pad,

    output wire        seq_start,
    output wire [3:0]  seq_transform,
    output wire [3:0]  seq_inverse,
    output wire [7:0]  seq_readout,
    output wire [7:0]  seq_refill,
    output wire [3:0]  seq_log2n,
    output wire        seq_stall,
    input  wire [3:0]  seq_done,

    output wire [3:0]  g0_mask,
    output wire        g0_staging,
    output wire [2:0]  g0_dest,
    output wire [3:0]  g1_mask,
    output wire        g1_staging,
    output wire [2:0]  g1_dest,
    output wire [3:0]  g2_mask,
    input  wire        combiner_done,
    input  wire        eq_stall,
    input  wire        eq_empty,

    output wire        chinv_run,
    output wire [3:0]  chinv_log2n,
    input  wire        chinv_busy,
    input  wire        sweep_done,

    output wire        status_idle,
    output wire        status_weights_valid,
    output wire        status_flushing,
    output wire        block_in
);

    localparam        MODE_OFDM    = 1'b0;
    localparam        MODE_SC      = 1'b1;
    localparam [1:0]  HOLDOFF      = 2'd3;

    localparam [2:0]  DEST_NONE    = 3'd0;
    localparam [2:0]  DEST_EQ      = 3'd1;
    localparam [2:0]  DEST_STAGING = 3'd2;

    // ---------------------------------------------------------------- slot state
    reg        slot_open;
    reg [1:0]  holdoff;
    reg [10:0] engine_timer;
    reg [2:0]  position;
    reg        active_mode;
    reg [3:0]  sc_log2n;

    reg [3:0]  cur_transform;
    reg [3:0]  cur_inverse;
    reg [3:0]  cur_readout;
    reg [3:0]  cur_fill;
    reg [3:0]  cur_load;
    reg [3:0]  cur_first;
    reg [3:0]  cur_second;
    reg        first_valid;
    reg        started;
    reg [3:0]  pad;
    reg        eq_slot;

    reg [3:0]  fill_log2n;
    reg [3:0]  transform_log2n;

    reg        allow;
    reg        flush_pending;
    reg  [3:0] mask;

    reg        weights_valid;
    reg [3:0]  sweep_log2n;
    reg        restarting;
    reg        run_last;

    // A drop takes the dropped block's fills and transforms out of the slot
    // through these masks, which a slot start clears.
    reg  [3:0] dropped;
    reg  [3:0] cut;
    wire [3:0] fill_live      = cur_fill & ~dropped;
    wire [3:0] transform_live = cur_transform & ~cut;

    // ---------------------------------------------------------------- single-carrier round
    // Slot tables of the five-slot round, partition p at bit p. A first fill
    // starts a block, a second fill completes the block started one slot before.
    // An empty engine restarts the round at slot 4 of the round before, so that
    // block 0 of every single-carrier run takes the same place in the round.
    wire [2:0] round_position;
    wire [2:0] next_position = (active_mode == MODE_SC) ?
                               ((round_position == 3'd4) ? 3'd0 : round_position + 3'd1) :
                               round_position;

    reg [3:0]  round_first;
    reg [3:0]  round_second;
    reg [3:0]  round_load;
    reg [3:0]  round_g0;
    reg [2:0]  round_g0_dest;
    reg [3:0]  round_g1;
    reg [3:0]  round_g2;

    always @(*) begin
        case (next_position)
            3'd0: begin
                round_first   = 4'b1100;
                round_second  = 4'b0001;
                round_load    = 4'b0010;
                round_g0      = 4'b0111;
                round_g0_dest = 3'd5;
                round_g1      = 4'b0000;
                round_g2      = 4'b1000;
            end
            3'd1: begin
                round_first   = 4'b1100;
                round_second  = 4'b0011;
                round_load    = 4'b0000;
                round_g0      = 4'b0000;
                round_g0_dest = DEST_NONE;
                round_g1      = 4'b1110;
                round_g2      = 4'b0001;
            end
            3'd2: begin
                round_first   = 4'b1000;
                round_second  = 4'b0011;
                round_load    = 4'b0100;
                round_g0      = 4'b0001;
                round_g0_dest = 3'd6;
                round_g1      = 4'b1100;
                round_g2      = 4'b0010;
            end
            3'd3: begin
                round_first   = 4'b0000;
                round_second  = 4'b0111;
                round_load    = 4'b1000;
                round_g0      = 4'b0011;
                round_g0_dest = 3'd7;
                round_g1      = 4'b1100;
                round_g2      = 4'b0000;
            end
            default: begin
                round_first   = 4'b1110;
                round_second  = 4'b0000;
                round_load    = 4'b0001;
                round_g0      = 4'b0011;
                round_g0_dest = 3'd4;
                round_g1      = 4'b1000;
                round_g2      = 4'b0100;
            end
        endcase
    end

    // ---------------------------------------------------------------- next slot
    // Every job moves one step per slot: a refilled half is transformed next,
    // a transformed half is read out next. Blocks that were never started or
    // were cancelled carry no valid bit and produce no job anywhere.
    wire        single_carrier  = (active_mode == MODE_SC);
    wire [3:0]  next_readout    = transform_live;
    wire [3:0]  next_weighted   = transform_live & ~cur_inverse;
    wire [3:0]  next_transform  = fill_live | cur_load;
    wire [3:0]  next_inverse    = cur_load;

    wire        g0_ready_sc     = (round_g0 != 4'b0000) & next_readout[0];
    wire        g1_ready_sc     = (round_g1 != 4'b0000) & next_readout[3];
    wire        g2_ready_sc     = (round_g2 != 4'b0000) & (|(round_g2 & next_readout));
    wire        g0_ready        = single_carrier ? g0_ready_sc : next_readout[0];

    wire [3:0]  next_first      = single_carrier ? round_first : 4'b1111;
    wire [3:0]  next_second     = single_carrier ? round_second : 4'b0000;
    wire [3:0]  next_fill       = (next_first & {4{allow}}) | (next_second & {4{first_valid}});
    wire [3:0]  next_load       = single_carrier ? (round_load & {4{g0_ready_sc}}) : 4'b0000;
    wire        next_first_ok   = allow & (next_first != 4'b0000);
    wire        next_eq         = single_carrier ? g2_ready_sc : g0_ready;
    wire [3:0]  next_fill_log2n = single_carrier ? sc_log2n : ctrl_log2n;

    // Two bits per partition: readout 1 weighted, 2 unweighted; refill 1 fill, 2 load.
    wire [3:0]  next_unweighted = transform_live & cur_inverse;
    wire [7:0]  next_readout_code = {next_unweighted[3], next_weighted[3],
                                     next_unweighted[2], next_weighted[2],
                                     next_unweighted[1], next_weighted[1],
                                     next_unweighted[0], next_weighted[0]};
    wire [7:0]  next_refill_code  = {next_load[3], next_fill[3],
                                     next_load[2], next_fill[2],
                                     next_load[1], next_fill[1],
                                     next_load[0], next_fill[0]};

    wire        next_any        = (|next_readout) | (|next_transform) | (|next_fill) | (|next_load);
    wire        weighted_any    = |next_weighted;

    // ---------------------------------------------------------------- slot start rule
    // A partition whose engine is idle takes a slot at once, one still
    // transforming takes it when its engine frees. The next slot therefore
    // never starts before T(N) of the last transform has passed, so that every
    // partition takes it in the same cycle and the bin streams stay in lockstep.
    reg [10:0] transform_cycles;

    always @(*) begin
        case (fill_log2n)
            4'd6:    transform_cycles = 11'd81;
            4'd7:    transform_cycles = 11'd172;
            4'd8:    transform_cycles = 11'd300;
            4'd9:    transform_cycles = 11'd695;
            default: transform_cycles = 11'd1335;
        endcase
    end

    wire all_done     = (&seq_done) & combiner_done;
    wire finished     = slot_open & (holdoff == 2'd0) & (engine_timer == 11'd0) & all_done;
    wire complete     = ~slot_open | finished;
    wire nothing_left = ~(|transform_live) & ~(|fill_live) & ~(|cur_load);
    wire drained      = nothing_left & complete;

    assign round_position = drained ? 3'd3 : position;

    wire switch_wanted = (ctrl_mode != active_mode) |
                         ((active_mode == MODE_SC) & (ctrl_log2n != sc_log2n));
    wire switch_now    = switch_wanted & drained;
    wire allow_next    = ctrl_run & ~flush_pending & ~switch_wanted;

    wire run_rise      = ctrl_run & ~run_last;
    wire resize        = complete & weighted_any & (sweep_log2n != transform_log2n) & ~restarting & ~run_rise;
    wire weights_ok    = ~weighted_any | (weights_valid & (sweep_log2n == transform_log2n));

    wire start = complete & (next_any | allow) & weights_ok & ~resize & ~switch_now;

    // ---------------------------------------------------------------- antenna mask
    // ANT_EN is taken in the cycle after a drain ends, so every block and
    // sweep sees one mask; new blocks are allowed a cycle later still. The end
    // is read from the registered flush flag, since drained settles late.
    reg  flush_pending_q;

    wire drain_end   = flush_pending_q & ~flush_pending;
    wire mask_change = drain_end & (ant_en != mask);

    always @(posedge clk_core) begin
        if (reset)
            flush_pending_q <= 1'b0;
        else
            flush_pending_q <= flush_pending;
    end

    always @(posedge clk_core) begin
        if (reset)
            mask <= 4'b1111;
        else if (drain_end)
            mask <= ant_en;
    end

    // ---------------------------------------------------------------- fill control
    // A port is closed to a first fill once new blocks are refused, unless the
    // block has already taken a sample, so the started test cannot race a sample.
    wire [3:0] open   = fill_live & (cur_second | {4{allow | started}});
    // A fill whose slot has completed, padded or not, is never cancelled: its
    // block has been counted and is completed and delivered.
    wire [3:0] accept = smp_valid & smp_ready & open;
    wire       cancel = first_valid & ~allow & ~started & ~complete;

    // ---------------------------------------------------------------- slot registers
    reg        start_pulse;
    reg [3:0]  cmd_transform;
    reg [3:0]  cmd_inverse;
    reg [7:0]  cmd_readout;
    reg [7:0]  cmd_refill;
    reg [3:0]  cmd_log2n;
    reg [3:0]  cmd_g0_mask;
    reg        cmd_g0_staging;
    reg [2:0]  cmd_g0_dest;
    reg [3:0]  cmd_g1_mask;
    reg [2:0]  cmd_g1_dest;
    reg [3:0]  cmd_g2_mask;
    reg        block_pulse;

    // ---------------------------------------------------------------- blocks without samples
    // With masked antennas every first fill of a block can be padded, so the
    // block takes no sample until its second fills. A drain drops such a block
    // while an enabled second fill still waits for its first sample, with the
    // readout of its padded first fills, as it drops an unstarted block at its
    // first fill. The drop pads and masks those fills and masks those
    // transforms, so it adds no logic to the slot registers' inputs, which
    // the slot start already makes the top's longest paths.
    reg  [3:0] unsampled;
    reg  [3:0] orphan;

    wire       second_taken = |(accept & cur_second);
    wire       drop         = (|orphan) & ~allow & ~second_taken & (|(fill_live & cur_second & mask));

    always @(posedge clk_core) begin
        unsampled <= (first_valid & ~started) ? (fill_live & cur_first) : 4'b0000;
    end

    always @(posedge clk_core) begin
        if (reset)
            orphan <= 4'b0000;
        else if (start_pulse)
            orphan <= second_taken ? 4'b0000 : unsampled;
        else if (drop | second_taken)
            orphan <= 4'b0000;
    end

    always @(posedge clk_core) begin
        if (reset | start) begin
            dropped <= 4'b0000;
            cut     <= 4'b0000;
        end else if (drop) begin
            dropped <= dropped | (fill_live & cur_second);
            cut     <= cut | orphan;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            slot_open       <= 1'b0;
            holdoff         <= 2'd0;
            engine_timer    <= 11'd0;
            position        <= 3'd3;
            active_mode     <= MODE_OFDM;
            sc_log2n        <= 4'd10;
            cur_transform   <= 4'b0000;
            cur_inverse     <= 4'b0000;
            cur_readout     <= 4'b0000;
            cur_fill        <= 4'b0000;
            cur_load        <= 4'b0000;
            cur_first       <= 4'b0000;
            cur_second      <= 4'b0000;
            first_valid     <= 1'b0;
            started         <= 1'b0;
            pad             <= 4'b0000;
            eq_slot         <= 1'b0;
            fill_log2n      <= 4'd10;
            transform_log2n <= 4'd10;
            allow           <= 1'b0;
            flush_pending   <= 1'b0;
            start_pulse     <= 1'b0;
            cmd_transform   <= 4'b0000;
            cmd_inverse     <= 4'b0000;
            cmd_readout     <= 8'd0;
            cmd_refill      <= 8'd0;
            cmd_log2n       <= 4'd10;
            cmd_g0_mask     <= 4'b0000;
            cmd_g0_staging  <= 1'b0;
            cmd_g0_dest     <= DEST_NONE;
            cmd_g1_mask     <= 4'b0000;
            cmd_g1_dest     <= DEST_NONE;
            cmd_g2_mask     <= 4'b0000;
            block_pulse     <= 1'b0;
        end else begin
            allow       <= allow_next;

            // Masked bits are dropped from the registers too.
            cur_fill      <= fill_live;
            cur_transform <= transform_live;
            cmd_transform <= cmd_transform & ~cut;

            start_pulse <= start;
            block_pulse <= finished & (|(fill_live & (single_carrier ? cur_second : 4'b1111)));

            // Every drain, whatever refused new blocks, lasts until every block
            // has left, even if the field that started it returns to its value.
            if (flush_request | (allow & ~allow_next & ~flush_pending))
                flush_pending <= 1'b1;
            else if (drained)
                flush_pending <= 1'b0;

            if (switch_now) begin
                active_mode <= ctrl_mode;
                sc_log2n    <= ctrl_log2n;
            end

            if (holdoff != 2'd0)
                holdoff <= holdoff - 2'd1;

            if (engine_timer != 11'd0)
                engine_timer <= engine_timer - 11'd1;

            if (finished)
                slot_open <= 1'b0;

            if (|(accept & cur_first))
                started <= 1'b1;

            if (cancel) begin
                cur_fill    <= fill_live & ~cur_first;
                pad         <= fill_live & cur_first;
                first_valid <= 1'b0;
            end

            if (start) begin
                slot_open       <= 1'b1;
                holdoff         <= HOLDOFF;
                engine_timer    <= (|next_transform) ? transform_cycles - 11'd1 : 11'd0;
                position        <= next_position;
                cur_transform   <= next_transform;
                cur_inverse     <= next_inverse;
                cur_readout     <= next_readout;
                cur_fill        <= next_fill;
                cur_load        <= next_load;
                cur_first       <= next_first;
                cur_second      <= next_second;
                first_valid     <= next_first_ok;
                started         <= 1'b0;
                pad             <= 4'b0000;
                eq_slot         <= next_eq;
                fill_log2n      <= next_fill_log2n;
                transform_log2n <= fill_log2n;

                cmd_transform   <= next_transform;
                cmd_inverse     <= next_inverse;
                cmd_log2n       <= next_fill_log2n;
                cmd_readout     <= next_readout_code;
                cmd_refill      <= next_refill_code;

                if (single_carrier) begin
                    cmd_g0_mask    <= g0_ready_sc ? round_g0 : 4'b0000;
                    cmd_g0_staging <= g0_ready_sc;
                    cmd_g0_dest    <= g0_ready_sc ? round_g0_dest : DEST_NONE;
                    cmd_g1_mask    <= g1_ready_sc ? round_g1 : 4'b0000;
                    cmd_g1_dest    <= g1_ready_sc ? DEST_STAGING : DEST_NONE;
                    cmd_g2_mask    <= g2_ready_sc ? round_g2 : 4'b0000;
                end else begin
                    cmd_g0_mask    <= g0_ready ? 4'b1111 : 4'b0000;
                    cmd_g0_staging <= 1'b0;
                    cmd_g0_dest    <= g0_ready ? DEST_EQ : DEST_NONE;
                    cmd_g1_mask    <= 4'b0000;
                    cmd_g1_dest    <= DEST_NONE;
                    cmd_g2_mask    <= 4'b0000;
                end
            end
        end
    end

    // ---------------------------------------------------------------- weight refresh
    // A restart stops the sweep until the channel inverse has no bin in flight,
    // so the next sweep_done closes a whole sweep begun at the new size.
    wire sweep_enable = ctrl_run | ~drained;
    reg  sweep_on;

    always @(posedge clk_core) begin
        if (reset) begin
            sweep_on      <= 1'b0;
            weights_valid <= 1'b0;
            sweep_log2n   <= 4'd10;
            restarting    <= 1'b0;
            run_last      <= 1'b0;
        end else begin
            run_last <= ctrl_run;
            sweep_on <= sweep_enable & ~restarting & ~run_rise & ~resize;

            if (run_rise) begin
                weights_valid <= 1'b0;
                sweep_log2n   <= single_carrier ? sc_log2n : ctrl_log2n;
                restarting    <= 1'b1;
            end else if (resize) begin
                weights_valid <= 1'b0;
                sweep_log2n   <= transform_log2n;
                restarting    <= 1'b1;
            end else if (restarting) begin
                restarting    <= sweep_on | chinv_busy;
            end else if (sweep_done & sweep_on) begin
                weights_valid <= 1'b1;
            end

            if (mask_change) begin
                weights_valid <= 1'b0;
                restarting    <= 1'b1;
            end
        end
    end

    // ---------------------------------------------------------------- outputs
    assign fill_open            = open;
    assign fill_pad             = pad | dropped;
    assign seq_start            = start_pulse;
    assign seq_transform        = cmd_transform;
    assign seq_inverse          = cmd_inverse;
    assign seq_readout          = cmd_readout;
    assign seq_refill           = cmd_refill;
    assign seq_log2n            = cmd_log2n;
    assign seq_stall            = eq_stall & eq_slot;
    assign g0_mask              = cmd_g0_mask;
    assign g0_staging           = cmd_g0_staging;
    assign g0_dest              = cmd_g0_dest;
    assign g1_mask              = cmd_g1_mask;
    assign g1_staging           = 1'b0;
    assign g1_dest              = cmd_g1_dest;
    assign g2_mask              = cmd_g2_mask;
    assign chinv_run            = sweep_on;
    assign chinv_log2n          = sweep_log2n;
    assign status_idle          = eq_empty & ~(|transform_live) & ~(|cur_load) & ~(|(fill_live & cur_second)) &
                                  ~started & ~((|cur_readout) & ~complete);
    assign status_weights_valid = weights_valid;
    assign antenna_mask         = mask;
    assign status_flushing      = ~allow & ~drained;
    assign block_in             = block_pulse;

endmodule
