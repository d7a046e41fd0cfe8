// ============================================================================
// tb_sequencer.v
// Sequencer unit bench with partition and combiner models
// ============================================================================

`timescale 1ps/1ps

module tb_sequencer;

    localparam CORE_PERIOD = 1176;
    localparam CREDIT      = 11;
    localparam DEPTH       = CREDIT + 2;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #(CORE_PERIOD / 2) clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle = cycle + 1;

    // ---------------------------------------------------------------- register file stand-in
    reg        ctrl_run   = 1'b0;
    reg        ctrl_mode  = 1'b0;
    reg [3:0]  ctrl_log2n = 4'd10;
    reg        flush      = 1'b0;
    reg        run_last   = 1'b0;
    wire       run_rise   = ctrl_run & ~run_last;

    always @(posedge clk)
        run_last <= ctrl_run;

    // ---------------------------------------------------------------- wiring
    wire [3:0]   smp_valid;
    wire [3:0]   smp_ready_port;
    wire [95:0]  smp_data;
    wire [3:0]   partition_ready;
    wire [3:0]   fill_open;
    wire [3:0]   fill_pad;
    wire         seq_start;
    wire [3:0]   seq_transform;
    wire [3:0]   seq_inverse;
    wire [7:0]   seq_readout;
    wire [7:0]   seq_refill;
    wire [3:0]   seq_log2n;
    wire         seq_stall;
    wire [3:0]   seq_done;
    wire [3:0]   g0_mask;
    wire         g0_staging;
    wire [2:0]   g0_dest;
    wire [3:0]   g1_mask;
    wire         g1_staging;
    wire [2:0]   g1_dest;
    wire [3:0]   g2_mask;
    wire         combiner_done;
    wire         eq_stall;
    wire         eq_empty;
    wire         chinv_run;
    wire [3:0]   chinv_log2n;
    wire         chinv_busy;
    wire         sweep_done;
    wire         whole_valid;
    wire [3:0]   whole_log2n;
    wire         status_idle;
    wire         status_weights_valid;
    wire         status_flushing;
    wire         block_in;

    fde_sequencer u_sequencer (
        .clk_core             (clk),
        .reset                (reset),
        .ctrl_run             (ctrl_run),
        .ctrl_mode            (ctrl_mode),
        .ctrl_log2n           (ctrl_log2n),
        .flush_request        (flush),
        .smp_valid            (smp_valid),
        .smp_ready            (partition_ready),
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
        .status_idle          (status_idle),
        .status_weights_valid (status_weights_valid),
        .status_flushing      (status_flushing),
        .block_in             (block_in)
    );

    tb_chinv_model u_chinv (
        .clk         (clk),
        .reset       (reset),
        .run         (chinv_run),
        .log2n       (chinv_log2n),
        .invalidate  (run_rise),
        .sweep_done  (sweep_done),
        .busy        (chinv_busy),
        .whole_valid (whole_valid),
        .whole_log2n (whole_log2n)
    );

    // top gating, as in fde_top
    assign smp_ready_port = partition_ready & fill_open;
    wire [3:0] partition_valid = (smp_valid & fill_open) | fill_pad;

    wire [3:0]   bin_valid;
    wire [191:0] bin_data;
    wire [3:0]   bin_first;
    wire [3:0]   bin_last;
    reg  [3:0]   bin_valid_q;
    reg  [191:0] bin_data_q;
    reg  [3:0]   bin_first_q;
    reg  [3:0]   bin_last_q;
    wire [3:0]   combiner_ld_valid;
    wire [31:0]  combiner_ld_data;
    reg  [3:0]   ld_valid_q;
    reg  [31:0]  ld_data_q;

    always @(posedge clk) begin
        bin_valid_q <= reset ? 4'b0000 : bin_valid;
        bin_data_q  <= bin_data;
        bin_first_q <= bin_first;
        bin_last_q  <= bin_last;
        ld_valid_q  <= reset ? 4'b0000 : combiner_ld_valid;
        ld_data_q   <= combiner_ld_data;
    end

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : partition
            tb_partition_model #(.INDEX(gp)) u_model (
                .clk           (clk),
                .reset         (reset),
                .smp_valid     (partition_valid[gp]),
                .smp_ready     (partition_ready[gp]),
                .smp_data      (smp_data[24*gp +: 24]),
                .seq_start     (seq_start),
                .seq_transform (seq_transform[gp]),
                .seq_inverse   (seq_inverse[gp]),
                .seq_readout   (seq_readout[2*gp +: 2]),
                .seq_refill    (seq_refill[2*gp +: 2]),
                .seq_log2n     (seq_log2n),
                .seq_stall     (seq_stall),
                .seq_done      (seq_done[gp]),
                .bin_valid     (bin_valid[gp]),
                .bin_data      (bin_data[48*gp +: 48]),
                .bin_first     (bin_first[gp]),
                .bin_last      (bin_last[gp]),
                .ld_valid      (ld_valid_q[gp]),
                .ld_data       (ld_data_q),
                .weights_valid (whole_valid),
                .weights_log2n (whole_log2n)
            );
        end
    endgenerate

    wire        push;
    wire [31:0] push_data;
    wire        push_first;
    wire        push_last;

    tb_combiner_model u_combiner (
        .clk           (clk),
        .reset         (reset),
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

    reg         eq_ready = 1'b1;
    wire        eq_valid;
    wire [31:0] eq_data;
    wire        eq_first;
    wire        eq_last;

    tb_eq_out_model #(.DEPTH(DEPTH), .CREDIT(CREDIT)) u_eq_out (
        .clk        (clk),
        .reset      (reset),
        .push       (push),
        .push_data  (push_data),
        .push_first (push_first),
        .push_last  (push_last),
        .eq_valid   (eq_valid),
        .eq_ready   (eq_ready),
        .eq_data    (eq_data),
        .eq_first   (eq_first),
        .eq_last    (eq_last),
        .stall      (eq_stall),
        .empty      (eq_empty)
    );

    // ---------------------------------------------------------------- sources
    // Antenna a sends {a, position}; valid_percent sets the gaps. A stop at a
    // block boundary waits for a cycle in which no fill holds part of a block.
    reg  [17:0] position [0:3];
    integer     valid_percent = 100;
    integer     limit = 1 << 30;
    reg         stop_request = 1'b0;
    reg         stopped = 1'b0;
    reg  [3:0]  offer = 4'b0000;
    integer     s;

    assign smp_valid = offer & {4{~stopped}} & {position[3] < limit, position[2] < limit, position[1] < limit, position[0] < limit};
    assign smp_data  = {2'd3, 4'd0, position[3], 2'd2, 4'd0, position[2], 2'd1, 4'd0, position[1], 2'd0, 4'd0, position[0]};

    wire [3:0] accepted = smp_valid & smp_ready_port;
    wire [3:0] mid_block;
    assign mid_block[0] = partition[0].u_model.filling && partition[0].u_model.written != 0;
    assign mid_block[1] = partition[1].u_model.filling && partition[1].u_model.written != 0;
    assign mid_block[2] = partition[2].u_model.filling && partition[2].u_model.written != 0;
    assign mid_block[3] = partition[3].u_model.filling && partition[3].u_model.written != 0;

    initial begin
        for (s = 0; s < 4; s = s + 1)
            position[s] = 0;
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (accepted[s])
                position[s] <= position[s] + 1;
            if (!offer[s] || accepted[s])
                offer[s] <= ($random & 32'h7fffffff) % 100 < valid_percent;
        end
    end

    always @(negedge clk) begin
        if (stop_request && mid_block == 4'b0000 && accepted == 4'b0000)
            stopped <= 1'b1;
        if (!stop_request)
            stopped <= 1'b0;
    end

    // ---------------------------------------------------------------- output check
    integer errors = 0;
    reg [17:0] next_position = 0;
    reg [10:0] out_address = 0;
    reg [17:0] block_position;
    integer    blocks_out = 0;
    integer    blocks_in = 0;
    integer    first_cycle [0:4095];

    always @(negedge clk) begin
        if (block_in)
            blocks_in = blocks_in + 1;
        if (!reset && eq_valid && eq_ready) begin
            if (eq_data[13:10] != 4'b1111) begin
                errors = errors + 1;
                $display("FAIL %0t output bin combines antennas %b", $time, eq_data[13:10]);
            end
            if (out_address == 0) begin
                block_position = eq_data[31:14];
                first_cycle[blocks_out] = cycle;
                if (block_position != next_position || !eq_first) begin
                    errors = errors + 1;
                    $display("FAIL %0t block at position %0d out, expected %0d (first %b)", $time, block_position, next_position, eq_first);
                end
            end
            if (eq_data[9:0] != out_address[9:0] || eq_data[31:14] != block_position || eq_first != (out_address == 0)) begin
                errors = errors + 1;
                $display("FAIL %0t bin address %0d expected %0d", $time, eq_data[9:0], out_address);
            end
            out_address = out_address + 1;
            if (eq_last) begin
                if (out_address != 64 && out_address != 128 && out_address != 256 && out_address != 512 && out_address != 1024) begin
                    errors = errors + 1;
                    $display("FAIL %0t block of %0d bins", $time, out_address);
                end
                next_position = next_position + out_address;
                blocks_out = blocks_out + 1;
                out_address = 0;
            end
        end
    end

    // ---------------------------------------------------------------- slot timing
    integer start_cycle [0:8191];
    integer starts = 0;

    always @(negedge clk)
        if (seq_start) begin
            start_cycle[starts] = cycle;
            starts = starts + 1;
        end

    // ---------------------------------------------------------------- event counts
    integer cancels = 0;
    integer resizes = 0;
    integer switches = 0;
    integer stalled = 0;

    always @(negedge clk) begin
        if (u_sequencer.cancel)
            cancels = cancels + 1;
        if (u_sequencer.resize)
            resizes = resizes + 1;
        if (u_sequencer.switch_now)
            switches = switches + 1;
        if (seq_stall)
            stalled = stalled + 1;
    end

    // ---------------------------------------------------------------- helpers
    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task write_ctrl;
        input       run;
        input       mode;
        input [3:0] log2n;
        input       do_flush;
        begin
            @(posedge clk);
            ctrl_run   <= run;
            ctrl_mode  <= mode;
            ctrl_log2n <= log2n;
            flush      <= do_flush;
            @(posedge clk);
            flush      <= 1'b0;
        end
    endtask

    integer flush_delay = 4;

    task end_burst;
        integer timeout;
        begin
            if (limit == (1 << 30))
                stop_request = 1'b1;
            timeout = 0;
            while (!(stopped || (position[0] >= limit && position[1] >= limit && position[2] >= limit && position[3] >= limit)) && timeout < 400000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            wait_cycles(flush_delay);
            write_ctrl(ctrl_run, ctrl_mode, ctrl_log2n, 1'b1);
            wait_cycles(4);
            timeout = 0;
            while (!(status_idle && !status_flushing) && timeout < 400000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            if (timeout >= 400000) begin
                errors = errors + 1;
                $display("FAIL %0t flush never reached IDLE", $time);
            end
            wait_cycles(50);
            if (next_position != position[0] || position[0] != position[1] || position[1] != position[2] || position[2] != position[3]) begin
                errors = errors + 1;
                $display("FAIL %0t after flush: output up to %0d, accepted %0d %0d %0d %0d",
                         $time, next_position, position[0], position[1], position[2], position[3]);
            end
            if (blocks_in != blocks_out) begin
                errors = errors + 1;
                $display("FAIL %0t blocks in %0d, out %0d", $time, blocks_in, blocks_out);
            end
            stop_request = 1'b0;
        end
    endtask

    // ---------------------------------------------------------------- eq_ready patterns
    integer ready_percent = 100;
    integer ready_hold = 0;

    always @(posedge clk) begin
        if (ready_hold > 0) begin
            ready_hold = ready_hold - 1;
            eq_ready <= 1'b0;
        end else begin
            eq_ready <= ($random & 32'h7fffffff) % 100 < ready_percent;
        end
    end

    // ---------------------------------------------------------------- scenarios
    integer scenario;
    integer i;
    integer period;
    integer worst;
    integer sum;
    integer step;
    reg [3:0] size;

    initial begin
        if (!$value$plusargs("scenario=%d", scenario))
            scenario = 1;
        wait_cycles(5);
        reset = 1'b0;
        wait_cycles(5);

        case (scenario)
            // OFDM at 1,024 points, continuous source, eq_ready high
            1: begin
                write_ctrl(1'b1, 1'b0, 4'd10, 1'b0);
                wait (blocks_out == 12);
                worst = 0;
                for (i = starts - 8; i < starts - 1; i = i + 1) begin
                    period = start_cycle[i+1] - start_cycle[i];
                    if (period > worst)
                        worst = period;
                end
                $display("FIGURE slot_cycles_ofdm %0d", worst);
                sum = first_cycle[11] - first_cycle[5];
                $display("FIGURE symbol_cycles %0d", sum / 6);
                if (worst != 1335 || sum != 6 * 1335) begin
                    errors = errors + 1;
                    $display("FAIL OFDM slot period %0d, symbol period %0d / 6, expected 1335", worst, sum);
                end
                end_burst;
            end

            // single carrier at 1,024 points, continuous source, eq_ready high
            2: begin
                write_ctrl(1'b1, 1'b1, 4'd10, 1'b0);
                wait (blocks_out == 16);
                sum = first_cycle[15] - first_cycle[7];
                $display("FIGURE sc_block_cycles %0d.%02d", sum / 8, (sum % 8) * 100 / 8);
                worst = 0;
                for (i = starts - 8; i < starts - 1; i = i + 1) begin
                    period = start_cycle[i+1] - start_cycle[i];
                    if (period > worst)
                        worst = period;
                end
                $display("FIGURE slot_cycles_sc %0d", worst);
                if (sum > 8 * 1670 || worst != 1335) begin
                    errors = errors + 1;
                    $display("FAIL single-carrier block period %0d / 8, slot %0d", sum, worst);
                end
                limit = position[0] + 1024 * 3 - (position[0] % 1024);
                end_burst;
            end

            // OFDM, size changes at random, gaps in smp_valid, eq_ready low for long stretches
            3: begin
                valid_percent = 70;
                ready_percent = 60;
                write_ctrl(1'b1, 1'b0, 4'd7, 1'b0);
                for (step = 0; step < 24; step = step + 1) begin
                    wait_cycles(1500 + ($random & 32'h7fff) % 2500);
                    size = 6 + ($random & 32'h7fffffff) % 5;
                    write_ctrl(1'b1, 1'b0, size, 1'b0);
                    if (step % 5 == 2)
                        ready_hold = 1500 + ($random & 32'h3ff);
                end
                end_burst;
            end

            // single carrier at 256 points with gaps and eq_ready low
            4: begin
                valid_percent = 80;
                ready_percent = 50;
                write_ctrl(1'b1, 1'b1, 4'd8, 1'b0);
                for (step = 0; step < 12; step = step + 1) begin
                    wait_cycles(3000);
                    if (step % 4 == 1)
                        ready_hold = 1500;
                end
                limit = position[0] + 256 * 6 - (position[0] % 256);
                end_burst;
            end

            // mode changes and single-carrier size changes while streaming
            5: begin
                valid_percent = 90;
                write_ctrl(1'b1, 1'b0, 4'd8, 1'b0);
                wait_cycles(8000);
                write_ctrl(1'b1, 1'b1, 4'd8, 1'b0);
                wait_cycles(12000);
                write_ctrl(1'b1, 1'b1, 4'd9, 1'b0);
                wait_cycles(15000);
                write_ctrl(1'b1, 1'b1, 4'd6, 1'b0);
                wait_cycles(6000);
                write_ctrl(1'b1, 1'b0, 4'd6, 1'b0);
                wait_cycles(4000);
                write_ctrl(1'b1, 1'b0, 4'd10, 1'b0);
                wait_cycles(9000);
                end_burst;
            end

            // RUN cleared mid-stream, set again, then flushes in mid-traffic
            6: begin
                valid_percent = 85;
                ready_percent = 80;
                write_ctrl(1'b1, 1'b0, 4'd7, 1'b0);
                wait_cycles(5000);
                write_ctrl(1'b0, 1'b0, 4'd7, 1'b0);
                wait (status_idle && !status_flushing);
                wait_cycles(500);
                if (next_position != position[0]) begin
                    errors = errors + 1;
                    $display("FAIL %0t RUN cleared: output up to %0d, accepted %0d", $time, next_position, position[0]);
                end
                write_ctrl(1'b1, 1'b0, 4'd9, 1'b0);
                for (step = 0; step < 6; step = step + 1) begin
                    wait_cycles(2000 + ($random & 32'hfff));
                    write_ctrl(1'b1, 1'b0, 4'd9, 1'b1);
                end
                write_ctrl(1'b1, 1'b1, 4'd7, 1'b0);
                for (step = 0; step < 6; step = step + 1) begin
                    wait_cycles(2000 + ($random & 32'hfff));
                    write_ctrl(1'b1, 1'b1, 4'd7, 1'b1);
                end
                write_ctrl(1'b1, 1'b0, 4'd7, 1'b0);
                wait_cycles(3000);
                end_burst;
            end

            // bursts ended by FLUSH after the next fill has been ordered, both modes
            7: begin
                valid_percent = 95;
                ready_percent = 90;
                flush_delay = 3000;
                write_ctrl(1'b1, 1'b0, 4'd7, 1'b0);
                for (step = 0; step < 4; step = step + 1) begin
                    wait_cycles(3000 + ($random & 32'hfff));
                    end_burst;
                end
                write_ctrl(1'b1, 1'b1, 4'd7, 1'b0);
                for (step = 0; step < 4; step = step + 1) begin
                    wait_cycles(3000 + ($random & 32'hfff));
                    limit = position[0];
                    for (i = 1; i < 4; i = i + 1)
                        if (position[i] > limit)
                            limit = position[i];
                    limit = limit - (limit % 128) + 256;
                    end_burst;
                    limit = 1 << 30;
                end
            end
        endcase

        wait_cycles(20);
        errors = errors + partition[0].u_model.errors + partition[1].u_model.errors +
                 partition[2].u_model.errors + partition[3].u_model.errors +
                 u_combiner.errors + u_eq_out.errors;
        $display("tb_sequencer scenario %0d: %0d blocks out, %0d slots, %0d cancels, %0d sweep restarts, %0d switches, %0d stalled cycles, %0d errors",
                 scenario, blocks_out, starts, cancels, resizes, switches, stalled, errors);
        if (errors == 0)
            $display("PASS tb_sequencer scenario %0d", scenario);
        else
            $display("FAIL tb_sequencer scenario %0d", scenario);
        $finish;
    end

    initial begin
        #(2_000_000_000);
        $display("FAIL tb_sequencer timeout at %0d blocks out", blocks_out);
        $finish;
    end

endmodule
