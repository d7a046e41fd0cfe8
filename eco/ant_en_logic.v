// ============================================================================
// ant_en_logic.v
// Antenna-enable ECO logic between nets of the 1.0 top
// ============================================================================

// Inputs ending in _n come from the QN pins of 1.0 registers. Outputs ending
// in _next replace the D net of a register, the others replace a net and take
// over all of its loads.

module ant_en_logic #(
    parameter [127:0] ESTIMATE_INVERTED = {128{1'b1}}
) (
    input  wire         core_reset_n,

    // register port access
    input  wire         request_seen_n,
    input  wire         armed_n,
    input  wire         acknowledge_n,
    input  wire         write_enable_n,
    input  wire [5:0]   address_n,
    input  wire [3:0]   write_data_n,
    input  wire [3:0]   enable_n,
    output wire [3:0]   enable_next,
    input  wire         flush_next,
    output wire         flush_next_eco,
    input  wire [3:0]   read_next,
    output wire [3:0]   read_next_eco,

    // drain end and weight restart
    input  wire         flush_pending_n,
    input  wire         flush_pending_q_n,
    output wire         flush_pending_q_next,
    input  wire [3:0]   mask_n,
    output wire [3:0]   mask_next,
    input  wire         weights_valid_next,
    output wire         weights_valid_next_eco,
    input  wire         restarting_next,
    output wire         restarting_next_eco,

    // sample ports and fills
    input  wire [3:0]   ready,
    output wire [3:0]   ready_eco,
    input  wire [3:0]   mask_port_n,
    input  wire [3:0]   fill_n,
    input  wire [2:0]   second_n,
    input  wire         allow_n,
    input  wire         started_n,
    input  wire [3:0]   partition_valid,
    output wire [3:0]   partition_valid_eco,

    // blocks without samples
    input  wire         first_valid_n,
    input  wire         start_pulse_n,
    input  wire         start_next,
    input  wire [3:0]   first_n,
    input  wire [3:0]   sample_valid_n,
    input  wire [3:0]   partition_ready,
    input  wire [3:0]   unsampled_n,
    output wire [3:0]   unsampled_next,
    input  wire [3:0]   orphan_n,
    output wire [3:0]   orphan_next,
    input  wire [2:0]   dropped_n,
    output wire [2:0]   dropped_next,
    input  wire [3:0]   cut_n,
    output wire [3:0]   cut_next,
    output wire [3:0]   fill_live_n,
    input  wire [3:0]   transform_n,
    output wire [3:0]   transform_live_n,
    output wire [3:0]   command,

    // estimates into the channel-inverse lane
    input  wire [127:0] estimate,
    output wire [127:0] estimate_eco
);

    wire       core_reset = ~core_reset_n;
    wire [3:0] enable     = ~enable_n;
    wire [3:0] mask       = ~mask_n;
    wire [3:0] write_data = ~write_data_n;
    wire [5:0] address    = ~address_n;

    // Register access
    wire access        = ~request_seen_n & ~armed_n & acknowledge_n;
    wire enable_select = access & (address == 6'h09);
    wire id_select     = access & (address == 6'h00);
    wire enable_write  = enable_select & ~write_enable_n;
    wire enable_read   = enable_select & write_enable_n;
    wire id_read       = id_select & write_enable_n;
    wire enable_change = enable_write & (write_data != enable) & ~core_reset;

    assign enable_next    = core_reset ? 4'b1111 : (enable_write ? write_data : enable);
    assign flush_next_eco = flush_next | enable_change;
    // read_next arrives late, through the STATUS read mux, so it meets the
    // override in one AO21 of its own: the selects come from registers.
    wire [3:0] read_keep  = {{2{~enable_read}}, {2{~enable_read & ~id_read}}};
    wire [3:0] read_other = ({4{enable_read}} & enable) | {2'b00, id_read, 1'b0};

    genvar read_bit;

    generate
        for (read_bit = 0; read_bit < 4; read_bit = read_bit + 1) begin : g_read
            AO21x1_ASAP7_75t_R u_read (
                .A1 (read_next[read_bit]),
                .A2 (read_keep[read_bit]),
                .B  (read_other[read_bit]),
                .Y  (read_next_eco[read_bit])
            );
        end
    endgenerate

    // Mask taken at the drain end
    wire drain_end   = ~flush_pending_q_n & flush_pending_n;
    wire mask_change = drain_end & (enable != mask) & ~core_reset;

    assign mask_next              = core_reset ? 4'b1111 : (drain_end ? enable : mask);
    assign flush_pending_q_next   = ~core_reset & ~flush_pending_n;
    assign weights_valid_next_eco = weights_valid_next & ~mask_change;
    assign restarting_next_eco    = restarting_next | mask_change;

    // Masked sample ports
    wire open_any = ~allow_n | ~started_n;

    // The ports take the mask from copies of its flops at the west edge,
    // which share the mask flops' D net.
    assign ready_eco           = ready & ~mask_port_n;
    // Each dropped flag reaches the OR of its masked fill flag through an
    // inverter of its own and the rest of the logic through a buffer, so
    // that the flop's QN carries two loads. Partition 3 never takes a second
    // fill, and synthesis removed its flags.
    wire [2:0] dropped_live;
    wire [2:0] dropped_rest_n;
    wire [3:0] cut_live;

    genvar flag;

    generate
        for (flag = 0; flag < 4; flag = flag + 1) begin : g_split
            if (flag < 3) begin : g_dropped
                INVx2_ASAP7_75t_R u_live (
                    .A (dropped_n[flag]),
                    .Y (dropped_live[flag])
                );

                BUFx2_ASAP7_75t_R u_rest (
                    .A (dropped_n[flag]),
                    .Y (dropped_rest_n[flag])
                );
            end

            INVx2_ASAP7_75t_R u_cut_live (
                .A (cut_n[flag]),
                .Y (cut_live[flag])
            );
        end
    endgenerate

    wire [3:0] dropped   = {1'b0, ~dropped_rest_n};
    wire [3:0] cut       = ~cut_n;
    wire [3:0] fill      = ~fill_n & ~dropped;
    wire [3:0] open_fill = fill & ({1'b0, ~second_n} | {4{open_any}});

    assign partition_valid_eco = partition_valid | (mask_n & open_fill) | dropped;

    // Blocks without samples
    wire [3:0] second    = {1'b0, ~second_n};
    wire [3:0] first     = ~first_n;
    wire [3:0] orphan    = ~orphan_n;
    wire [3:0] accept    = ~sample_valid_n & partition_ready & open_fill;
    wire       taken     = |(accept & second);
    wire       drop      = (|orphan) & allow_n & ~taken & (|(fill & second & mask));
    wire [2:0] dropped_kept = core_reset ? 3'b000 : drop ? (dropped[2:0] | (fill[2:0] & second[2:0])) : dropped[2:0];
    wire [3:0] cut_kept     = core_reset ? 4'b0000 : drop ? (cut | orphan) : cut;

    assign unsampled_next     = (~first_valid_n & started_n) ? (fill & first) : 4'b0000;
    assign orphan_next        = core_reset     ? 4'b0000 :
                                ~start_pulse_n ? (taken ? 4'b0000 : ~unsampled_n) :
                                (drop | taken) ? 4'b0000 :
                                orphan;
    // The slot start arrives last of all, so it meets each flag in a NOR of
    // its own, behind one buffer, and mapping cannot put gates after it.
    wire start_buffered;

    BUFx4f_ASAP7_75t_R u_start_buffer (
        .A (start_next),
        .Y (start_buffered)
    );

    generate
        for (flag = 0; flag < 4; flag = flag + 1) begin : g_clear
            if (flag < 3) begin : g_dropped
                NOR2x2_ASAP7_75t_R u_dropped (
                    .A (start_buffered),
                    .B (~dropped_kept[flag]),
                    .Y (dropped_next[flag])
                );
            end

            NOR2x2_ASAP7_75t_R u_cut (
                .A (start_buffered),
                .B (~cut_kept[flag]),
                .Y (cut_next[flag])
            );
        end
    endgenerate
    // The masked fill and transform flags take over every 1.0 reader of the
    // flags, some of them on the STATUS read path, so each is one strong OR
    // from the 1.0 register's QN. Partition 3's fill flag is never dropped
    // and stays the register's own net.
    assign fill_live_n[3] = fill_n[3];

    generate
        for (flag = 0; flag < 4; flag = flag + 1) begin : g_live
            if (flag < 3) begin : g_fill
                OR2x4_ASAP7_75t_R u_fill (
                    .A (fill_n[flag]),
                    .B (dropped_live[flag]),
                    .Y (fill_live_n[flag])
                );
            end

            OR2x4_ASAP7_75t_R u_transform (
                .A (transform_n[flag]),
                .B (cut_live[flag]),
                .Y (transform_live_n[flag])
            );
        end
    endgenerate
    assign command            = ~transform_n;

    // Masked estimates
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : g_estimate
            if (ESTIMATE_INVERTED[bit_index]) begin : g_inverted
                assign estimate_eco[bit_index] = estimate[bit_index] | mask_n[bit_index / 32];
            end else begin : g_true
                assign estimate_eco[bit_index] = estimate[bit_index] & mask[bit_index / 32];
            end
        end
    endgenerate

endmodule
