// ============================================================================
// tb_chinv.v
// Estimate buffers and channel inverse against the model
// ============================================================================

`timescale 1ns/1ps

module tb_chinv;

    parameter LANES = 2;

    reg          clk;
    reg          reset;
    reg          run;
    reg  [3:0]   log2n;
    reg  [31:0]  noise_var;
    reg  [3:0]   est_shift;
    reg          est_valid;
    wire         est_ready;
    reg  [1:0]   est_antenna;
    reg  [7:0]   est_addr;
    reg  [127:0] est_data;
    wire         rd_en;
    wire [7:0]   rd_addr;
    wire [511:0] rd_data;
    wire         wgt_valid;
    wire [7:0]   wgt_addr;
    wire [511:0] wgt_data;
    wire         sweep_done;
    wire         busy;

    fde_estimates u_estimates (
        .clk_core    (clk),
        .reset       (reset),
        .est_valid   (est_valid),
        .est_ready   (est_ready),
        .est_antenna (est_antenna),
        .est_addr    (est_addr),
        .est_data    (est_data),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_data     (rd_data)
    );

    fde_chinv #(.LANES(LANES)) u_chinv (
        .clk_core   (clk),
        .reset      (reset),
        .scan_en    (1'b0),
        .run        (run),
        .log2n      (log2n),
        .noise_var  (noise_var),
        .est_shift  (est_shift),
        .rd_en      (rd_en),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data),
        .wgt_valid  (wgt_valid),
        .wgt_addr   (wgt_addr),
        .wgt_data   (wgt_data),
        .sweep_done (sweep_done),
        .busy       (busy)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    reg [127:0] est_image [0:1023];
    reg [127:0] wgt_expect [0:1023];
    reg [31:0]  parameters [0:3];
    reg [127:0] captured [0:1023];
    reg [8:0]   writes [0:255];

    reg [1023:0] case_name;
    integer      errors;
    integer      cycle;
    integer      index;

    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL: no +case");
            $finish;
        end
        $readmemh({case_name, ".est.hex"}, est_image);
        $readmemh({case_name, ".wgt.hex"}, wgt_expect);
        $readmemh({case_name, ".par.hex"}, parameters);
    end

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------

    integer last_wgt_cycle;
    integer last_done_cycle;
    integer sweep_period;
    integer first_done_cycle;
    integer sweeps_since;
    integer sweep_exact;
    integer done_count;
    integer expect_addr;
    integer words;
    integer sweep_words;
    integer period_checks;
    integer read_cycles;
    integer run_cycles;
    reg     resync;

    initial begin
        cycle           = 0;
        errors          = 0;
        last_wgt_cycle  = -100;
        last_done_cycle = -1;
        done_count      = 0;
        expect_addr     = 0;
        sweep_words     = 0;
        period_checks   = 0;
        read_cycles     = 0;
        run_cycles      = 0;
        resync          = 1'b0;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (!reset) begin
            if (est_ready !== ~rd_en) begin
                $display("ERROR cycle %0d: est_ready %b with rd_en %b", cycle, est_ready, rd_en);
                errors = errors + 1;
            end
            if (busy) begin
                run_cycles = run_cycles + 1;
                if (rd_en) begin
                    read_cycles = read_cycles + 1;
                end
            end
        end

        if (!reset && wgt_valid) begin
            if (cycle - last_wgt_cycle < 4) begin
                $display("ERROR cycle %0d: weight words %0d cycles apart", cycle, cycle - last_wgt_cycle);
                errors = errors + 1;
            end
            last_wgt_cycle = cycle;
            if (!resync && wgt_addr !== expect_addr) begin
                $display("ERROR cycle %0d: weight word %0d, expected %0d", cycle, wgt_addr, expect_addr);
                errors = errors + 1;
            end
            expect_addr = (wgt_addr + 1) % words;
            for (index = 0; index < 4; index = index + 1) begin
                captured[256*index + wgt_addr] = wgt_data[128*index +: 128];
            end
            writes[wgt_addr] = writes[wgt_addr] + 1;
            sweep_words = sweep_words + 1;
        end

        // after a size change the old sweep drains before the new one starts
        if (resync && u_chinv.start) begin
            resync      = 1'b0;
            expect_addr = 0;
        end

        if (!reset && sweep_done) begin
            if (!wgt_valid || wgt_addr !== words - 1) begin
                $display("ERROR cycle %0d: sweep_done without the last word", cycle);
                errors = errors + 1;
            end
            if (!run) begin
                $display("ERROR cycle %0d: sweep_done while stopped", cycle);
                errors = errors + 1;
            end
            // With three lanes 8N/3 is not whole, so the sweeps since the
            // first one are checked against k * 8N / 3 within one frame.
            if (last_done_cycle >= 0) begin
                sweeps_since = sweeps_since + 1;
                if ((cycle - first_done_cycle) * LANES - sweeps_since * sweep_exact > 8 * LANES ||
                    sweeps_since * sweep_exact - (cycle - first_done_cycle) * LANES > 8 * LANES ||
                    (LANES != 3 && cycle - last_done_cycle !== sweep_period)) begin
                    $display("ERROR cycle %0d: sweep took %0d cycles, expected %0d", cycle, cycle - last_done_cycle, sweep_period);
                    errors = errors + 1;
                end
                period_checks = period_checks + 1;
            end else begin
                first_done_cycle = cycle;
                sweeps_since     = 0;
            end
            last_done_cycle = cycle;
            done_count = done_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks and stimulus tasks
    // ------------------------------------------------------------------------

    task clear_capture;
        integer word;
        begin
            for (word = 0; word < 256; word = word + 1) begin
                writes[word] = 9'd0;
            end
            sweep_words = 0;
        end
    endtask

    task compare_weights;
        input integer size_words;
        integer antenna;
        integer word;
        integer bad;
        begin
            bad = 0;
            for (word = 0; word < size_words; word = word + 1) begin
                if (writes[word] == 0) begin
                    bad = bad + 1;
                    if (bad < 5) begin
                        $display("ERROR: weight word %0d never written", word);
                    end
                end else begin
                    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                        if (captured[256*antenna + word] !== wgt_expect[256*antenna + word]) begin
                            bad = bad + 1;
                            if (bad < 5) begin
                                $display("ERROR: antenna %0d word %0d got %h expected %h", antenna, word,
                                         captured[256*antenna + word], wgt_expect[256*antenna + word]);
                            end
                        end
                    end
                end
            end
            errors = errors + bad;
        end
    endtask

    task write_estimates;
        integer item;
        reg     accepted;
        begin
            for (item = 0; item < 1024; item = item + 1) begin
                while (($random & 3) == 0) begin
                    @(posedge clk);
                end
                est_valid   <= 1'b1;
                est_antenna <= item / 256;
                est_addr    <= item % 256;
                est_data    <= est_image[item];
                accepted = 1'b0;
                while (!accepted) begin
                    @(negedge clk);
                    accepted = est_ready;
                    @(posedge clk);
                end
                est_valid <= 1'b0;
                est_data  <= {128{1'bx}};
            end
        end
    endtask

    task wait_done;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            @(posedge clk);
            while (!sweep_done && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!sweep_done) begin
                $display("ERROR: no sweep_done within %0d cycles", limit);
                errors = errors + 1;
            end
        end
    endtask

    task set_size;
        input [3:0] value;
        begin
            log2n        = value;
            words        = (1 << value) / 4;
            sweep_period = 8 * (1 << value) / LANES;
            sweep_exact  = 8 * (1 << value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer stop_after;

    initial begin
        reset     = 1'b1;
        run       = 1'b0;
        est_valid = 1'b0;
        est_data  = 128'd0;
        est_addr  = 8'd0;
        est_antenna = 2'd0;
        #0.1;
        set_size(parameters[0][3:0]);
        noise_var = parameters[1];
        est_shift = parameters[2][3:0];
        repeat (6) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);
        #0.1;
        if (^{rd_en, wgt_valid, sweep_done, busy, est_ready} === 1'bx) begin
            $display("ERROR: unknown control output after reset");
            errors = errors + 1;
        end

        // load the estimates while stopped
        write_estimates;
        repeat (5) @(posedge clk);

        // first sweep
        clear_capture;
        expect_addr = 0;
        run <= 1'b1;
        wait_done(sweep_period + 100);
        compare_weights(words);
        if (sweep_words !== words) begin
            $display("ERROR: first sweep wrote %0d words", sweep_words);
            errors = errors + 1;
        end

        // rewrite the same estimates while sweeping: reads take priority and
        // the weights must not change
        clear_capture;
        write_estimates;
        wait_done(2 * sweep_period);
        clear_capture;
        wait_done(2 * sweep_period);
        compare_weights(words);

        // stop in mid-sweep and drain
        stop_after = sweep_period / 3;
        repeat (stop_after) @(posedge clk);
        run <= 1'b0;
        last_done_cycle = -1;
        repeat (100) @(posedge clk);
        if (busy) begin
            $display("ERROR: still busy 100 cycles after stop");
            errors = errors + 1;
        end
        if (cycle - last_wgt_cycle < 60) begin
            $display("ERROR: weight word written %0d cycles before the check", cycle - last_wgt_cycle);
            errors = errors + 1;
        end

        // restart at a second size
        set_size(parameters[3][3:0]);
        clear_capture;
        expect_addr = 0;
        run <= 1'b1;
        wait_done(sweep_period + 100);
        compare_weights(words);
        wait_done(sweep_period + 1);
        compare_weights(words);

        // size change while running: the sweep restarts from word 0
        repeat (sweep_period / 2) @(posedge clk);
        resync = 1'b1;
        set_size(parameters[0][3:0]);
        clear_capture;
        expect_addr = 0;
        last_done_cycle = -1;
        wait_done(sweep_period + 200);
        compare_weights(words);

        if (period_checks < 2) begin
            $display("ERROR: only %0d sweep periods checked", period_checks);
            errors = errors + 1;
        end

        $display("reads in %0d of %0d busy cycles", read_cycles, run_cycles);
        if (errors == 0) begin
            $display("PASS tb_chinv LANES=%0d %0s", LANES, case_name);
        end else begin
            $display("FAIL tb_chinv LANES=%0d %0s: %0d errors", LANES, case_name, errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_chinv: timeout");
        $finish;
    end

endmodule
