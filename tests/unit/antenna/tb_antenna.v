// ============================================================================
// tb_antenna.v
// Partition smoke testbench: fill, transform, readout
// ============================================================================

`timescale 1ns/10ps

module tb_antenna;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    integer log2n;
    integer log2n_b;
    integer size;
    integer size_b;
    integer readout_size;
    integer seed;
    integer gap_percent;
    integer stall_percent;
    integer start_delay;
    reg [1023:0] case_dir;

    reg  [23:0]  samples  [0:3071];
    reg  [127:0] weights  [0:255];
    reg  [31:0]  twiddles [0:255];
    reg  [31:0]  loads    [0:1023];

    integer bins_file;
    integer errors;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------

    reg clk_core = 1'b0;

    always #5 clk_core = ~clk_core;

    reg          rst_core_n = 1'b0;
    reg          smp_valid = 1'b0;
    reg  [23:0]  smp_data = 24'd0;
    reg          wgt_valid = 1'b0;
    reg  [7:0]   wgt_addr = 8'd0;
    reg  [127:0] wgt_data = 128'd0;
    reg          twd_valid = 1'b0;
    reg  [7:0]   twd_addr = 8'd0;
    reg  [31:0]  twd_data = 32'd0;
    reg          seq_start = 1'b0;
    reg          seq_transform = 1'b0;
    reg          seq_inverse = 1'b0;
    reg  [1:0]   seq_readout = 2'd0;
    reg  [1:0]   seq_refill = 2'd0;
    reg  [3:0]   seq_log2n = 4'd10;
    reg          seq_stall = 1'b0;
    reg          ld_valid = 1'b0;
    reg  [31:0]  ld_data = 32'd0;

    wire [7:0]   scan_out;
    wire         smp_ready;
    wire         twd_ready;
    wire         seq_done;
    wire         bin_valid;
    wire [47:0]  bin_data;
    wire         bin_first;
    wire         bin_last;

    fde_antenna dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .smp_valid     (smp_valid),
        .smp_ready     (smp_ready),
        .smp_data      (smp_data),
        .wgt_valid     (wgt_valid),
        .wgt_addr      (wgt_addr),
        .wgt_data      (wgt_data),
        .twd_valid     (twd_valid),
        .twd_addr      (twd_addr),
        .twd_data      (twd_data),
        .twd_ready     (twd_ready),
        .seq_start     (seq_start),
        .seq_transform (seq_transform),
        .seq_inverse   (seq_inverse),
        .seq_readout   (seq_readout),
        .seq_refill    (seq_refill),
        .seq_log2n     (seq_log2n),
        .seq_stall     (seq_stall),
        .seq_done      (seq_done),
        .bin_valid     (bin_valid),
        .bin_data      (bin_data),
        .bin_first     (bin_first),
        .bin_last      (bin_last),
        .ld_valid      (ld_valid),
        .ld_data       (ld_data)
    );

    // ------------------------------------------------------------------------
    // Cycle count and checks
    // ------------------------------------------------------------------------

    integer cycle = 0;
    integer slot = 0;
    integer reset_cycle = -100;
    reg     in_reset = 1'b1;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // No transfer is offered from the second cycle of a reset on.
    reg [1:0] reset_history = 2'b00;

    always @(posedge clk_core) begin
        reset_history <= {reset_history[0], ~rst_core_n};
        if (reset_history[1] && smp_ready) begin
            $display("ERROR cycle %0d: smp_ready high in reset", cycle);
            errors = errors + 1;
        end
        if (!in_reset && ((^{smp_ready, twd_ready, seq_done, bin_valid, bin_first, bin_last, scan_out}) === 1'bx)) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors = errors + 1;
        end
    end

    // A fill write of address a must follow the readout read of a.
    always @(posedge clk_core) begin
        if (dut.u_fill.wr_en && dut.u_readout.issuing && !(dut.u_readout.address > {dut.u_fill.count[10:1], 1'b0})) begin
            $display("ERROR cycle %0d: fill write of %0d ahead of readout at %0d", cycle, dut.u_fill.count, dut.u_readout.address);
            errors = errors + 1;
        end
    end

    // A bin in cycle c was issued in c - 5, so the port stall of c - 6 was low.
    reg [7:0] stall_history = 8'd0;

    always @(posedge clk_core) begin
        stall_history <= {stall_history[6:0], seq_stall};
        if (bin_valid && stall_history[5]) begin
            $display("ERROR cycle %0d: bin after the stall credit", cycle);
            errors = errors + 1;
        end
    end

    // Issue to bin_valid latency
    integer first_issue_cycle = 0;

    always @(posedge clk_core) begin
        if (dut.u_readout.issue && dut.u_readout.address == 0) begin
            first_issue_cycle = cycle;
        end
        if (bin_valid && bin_first) begin
            $display("INFO readout latency %0d cycles", cycle - first_issue_cycle);
        end
    end

    // No bin leaves from the second cycle of a reset until the next slot.
    always @(posedge clk_core) begin
        if (bin_valid && slot == 0 && cycle >= reset_cycle + 3) begin
            $display("ERROR cycle %0d: bin after reset", cycle);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Bin capture
    // ------------------------------------------------------------------------

    integer bin_index = 0;

    always @(posedge clk_core) begin
        if (bin_valid) begin
            if (bin_first != (bin_index == 0) || bin_last != (bin_index == readout_size - 1)) begin
                $display("ERROR cycle %0d: first/last wrong at bin %0d", cycle, bin_index);
                errors = errors + 1;
            end
            $fdisplay(bins_file, "bin %0d %0d %h", slot, bin_index, bin_data);
            bin_index = (bin_index == readout_size - 1) ? 0 : bin_index + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sample source
    // ------------------------------------------------------------------------

    integer sample_index = 0;
    reg     source_on = 1'b0;

    always @(posedge clk_core) begin
        if (smp_valid && smp_ready && rst_core_n) begin
            sample_index = sample_index + 1;
        end
        if (source_on && sample_index < 2 * size + size_b && ($unsigned($random(seed)) % 100) >= gap_percent) begin
            smp_valid <= 1'b1;
            smp_data  <= samples[sample_index];
        end else begin
            smp_valid <= 1'b0;
            smp_data  <= 24'hxxxxxx;
        end
    end

    // ------------------------------------------------------------------------
    // Load stream, one value after each bin of the load slot
    // ------------------------------------------------------------------------

    reg     load_on = 1'b0;
    integer load_index = 0;

    always @(posedge clk_core) begin
        if (load_on && bin_valid && load_index < size_b) begin
            ld_valid   <= 1'b1;
            ld_data    <= loads[load_index];
            load_index = load_index + 1;
        end else begin
            ld_valid <= 1'b0;
            ld_data  <= 32'hxxxxxxxx;
        end
    end

    // ------------------------------------------------------------------------
    // Readout stall
    // ------------------------------------------------------------------------

    reg stall_on = 1'b0;

    always @(posedge clk_core) begin
        seq_stall <= stall_on && (($unsigned($random(seed)) % 100) < stall_percent);
    end

    // ------------------------------------------------------------------------
    // Weight writes, one word every fourth cycle
    // ------------------------------------------------------------------------

    reg     weights_on = 1'b0;
    integer weight_index = 0;
    integer weight_phase = 0;

    always @(posedge clk_core) begin
        wgt_valid <= 1'b0;
        wgt_addr  <= 8'hxx;
        wgt_data  <= {128{1'bx}};
        if (weights_on && weight_index < 256) begin
            weight_phase = weight_phase + 1;
            if (weight_phase == 4) begin
                weight_phase = 0;
                wgt_valid    <= 1'b1;
                wgt_addr     <= weight_index;
                wgt_data     <= weights[weight_index];
                weight_index = weight_index + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot sequence
    // ------------------------------------------------------------------------

    task run_slot;
        input       transform;
        input       inverse;
        input [1:0] readout;
        input [1:0] refill;
        input [3:0] refill_log2n;
        input [3:0] readout_log2n;
        integer     wait_cycles;
        begin
            // seq_done is stale for two cycles after seq_start.
            @(posedge clk_core);
            @(posedge clk_core);
            while (!seq_done) begin
                @(posedge clk_core);
            end
            for (wait_cycles = 1; wait_cycles < start_delay; wait_cycles = wait_cycles + 1) begin
                @(posedge clk_core);
            end
            slot          = slot + 1;
            bin_index     = 0;
            readout_size  = 1 << readout_log2n;
            seq_start     <= 1'b1;
            seq_transform <= transform;
            seq_inverse   <= inverse;
            seq_readout   <= readout;
            seq_refill    <= refill;
            seq_log2n     <= refill_log2n;
            $display("INFO cycle %0d: slot %0d starts", cycle, slot);
            @(posedge clk_core);
            seq_start     <= 1'b0;
            seq_transform <= 1'bx;
            seq_inverse   <= 1'bx;
            seq_readout   <= 2'bxx;
            seq_refill    <= 2'bxx;
            seq_log2n     <= 4'bxxxx;
        end
    endtask

    // Engine start spacing
    integer last_engine_start = 0;

    always @(posedge clk_core) begin
        if (dut.engine_start) begin
            if (last_engine_start != 0) begin
                $display("INFO cycle %0d: engine start, %0d cycles after the previous one", cycle, cycle - last_engine_start);
            end
            last_engine_start = cycle;
        end
        if (dut.u_slot_ctrl.readout_start) begin
            $fdisplay(bins_file, "shifts %0d %0d", slot, dut.readout_shifts);
        end
    end

    // Buffer after each transform, for a direct check of the engine
    integer dump_row;
    integer transform_slot = 0;

    always @(posedge clk_core) begin
        if (dut.u_slot_ctrl.engine_finish) begin
            for (dump_row = 0; dump_row < 128; dump_row = dump_row + 1) begin
                if (dut.engine_half) begin
                    $fdisplay(bins_file, "buffer %0d %0d %h %h %h %h", transform_slot, dump_row,
                              dut.u_pingpong.g_bank[4].u_bank.u_macro.mem[dump_row],
                              dut.u_pingpong.g_bank[5].u_bank.u_macro.mem[dump_row],
                              dut.u_pingpong.g_bank[6].u_bank.u_macro.mem[dump_row],
                              dut.u_pingpong.g_bank[7].u_bank.u_macro.mem[dump_row]);
                end else begin
                    $fdisplay(bins_file, "buffer %0d %0d %h %h %h %h", transform_slot, dump_row,
                              dut.u_pingpong.g_bank[0].u_bank.u_macro.mem[dump_row],
                              dut.u_pingpong.g_bank[1].u_bank.u_macro.mem[dump_row],
                              dut.u_pingpong.g_bank[2].u_bank.u_macro.mem[dump_row],
                              dut.u_pingpong.g_bank[3].u_bank.u_macro.mem[dump_row]);
                end
            end
        end
        if (dut.engine_start) begin
            transform_slot = slot;
        end
    end

    task run_sequence;
        begin
            // Block A fill, then A transform with block B fill
            run_slot(1'b0, 1'b0, 2'd0, 2'd1, log2n, log2n);
            run_slot(1'b1, 1'b0, 2'd0, 2'd1, log2n_b, log2n);

            // A weighted readout, B transform, C fill behind the readout
            while (weight_index != 256) begin
                @(posedge clk_core);
            end
            repeat (4) @(posedge clk_core);
            stall_on = 1'b1;
            run_slot(1'b1, 1'b0, 2'd1, 2'd1, log2n, log2n);

            // B weighted readout, C inverse transform, load behind the readout
            run_slot(1'b1, 1'b1, 2'd1, 2'd2, log2n_b, log2n_b);
            load_on = 1'b1;

            // C unweighted readout, loaded block inverse transform
            run_slot(1'b1, 1'b1, 2'd2, 2'd0, log2n, log2n);
            load_on = 1'b0;

            // Loaded block unweighted readout
            run_slot(1'b0, 1'b0, 2'd2, 2'd0, log2n, log2n_b);
        end
    endtask

    integer entry;
    integer reset_middle;

    initial begin
        errors = 0;
        if (!$value$plusargs("log2n=%d", log2n)) log2n = 10;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 5;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 5;
        if (!$value$plusargs("start_delay=%d", start_delay)) start_delay = 4;
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = ".";
        if (!$value$plusargs("reset_middle=%d", reset_middle)) reset_middle = 0;
        if (!$value$plusargs("log2n_b=%d", log2n_b)) log2n_b = log2n;
        size   = 1 << log2n;
        size_b = 1 << log2n_b;
        $readmemh({case_dir, "/samples.hex"}, samples);
        $readmemh({case_dir, "/weights.hex"}, weights);
        $readmemh({case_dir, "/twiddles.hex"}, twiddles);
        $readmemh({case_dir, "/loads.hex"}, loads);
        bins_file = $fopen({case_dir, "/bins.txt"}, "w");

        // Reset
        repeat (8) @(posedge clk_core);
        rst_core_n <= 1'b1;
        repeat (3) @(posedge clk_core);
        in_reset = 1'b0;

        // Twiddle table
        for (entry = 0; entry < 256; entry = entry + 1) begin
            twd_valid <= 1'b1;
            twd_addr  <= entry;
            twd_data  <= twiddles[entry];
            @(posedge clk_core);
            while (!twd_ready) begin
                @(posedge clk_core);
            end
        end
        twd_valid <= 1'b0;

        weights_on = 1'b1;
        source_on  = 1'b1;

        // A reset in the middle of the first weighted readout, with every
        // clock gate open, restarts the whole sequence.
        if (reset_middle) begin
            fork
                begin : first_run
                    run_sequence;
                end
                begin
                    while (!(slot == 3 && bin_index >= readout_size / 2)) begin
                        @(posedge clk_core);
                    end
                    rst_core_n  <= 1'b0;
                    reset_cycle = cycle;
                    disable first_run;
                end
            join
            $display("INFO cycle %0d: reset in the middle of slot 3", cycle);
            seq_start    <= 1'b0;
            stall_on     = 1'b0;
            load_on      = 1'b0;
            slot         = 0;
            repeat (2) @(posedge clk_core);
            sample_index = 0;
            load_index   = 0;
            $fdisplay(bins_file, "restart");
            rst_core_n <= 1'b1;
        end
        run_sequence;

        run_slot(1'b0, 1'b0, 2'd0, 2'd0, log2n, log2n);
        repeat (4) @(posedge clk_core);

        $fclose(bins_file);
        $display("RESULT errors=%0d cycles=%0d", errors, cycle);
        $finish;
    end

    initial begin
        #50000000;
        $display("ERROR timeout");
        $finish;
    end

endmodule
