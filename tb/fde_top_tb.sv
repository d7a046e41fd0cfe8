// ============================================================================
// fde_top_tb.sv
// Self-checking top-level testbench of fde_top
// ============================================================================

`timescale 1ns/1ps

module fde_top_tb;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [5:0]  REG_ID         = 6'h00;
    localparam logic [5:0]  REG_CTRL       = 6'h01;
    localparam logic [5:0]  REG_STATUS     = 6'h02;
    localparam logic [5:0]  REG_NOISE_VAR  = 6'h03;
    localparam logic [5:0]  REG_EST_SHIFT  = 6'h04;
    localparam logic [5:0]  REG_TWD_ADDR   = 6'h05;
    localparam logic [5:0]  REG_TWD_DATA   = 6'h06;
    localparam logic [5:0]  REG_BLOCKS_IN  = 6'h07;
    localparam logic [5:0]  REG_BLOCKS_OUT = 6'h08;
    localparam logic [5:0]  REG_ANT_EN     = 6'h09;
    localparam logic [5:0]  REG_UNMAPPED   = 6'h2a;

    localparam logic [31:0] ID_VALUE       = 32'h4644_4532;
    localparam logic [31:0] ANT_EN_RESET   = 32'h0000_000f;

    // Test vectors
    localparam string       CASES          = "tests/cases/";

    localparam int          STATUS_CORE_RESET    = 0;
    localparam int          STATUS_IDLE          = 1;
    localparam int          STATUS_WEIGHTS_VALID = 2;
    localparam int          STATUS_FLUSHING      = 3;

    localparam real         CFG_PERIOD_NS        = 10.0;
    localparam real         CORE_RESET_MIN_NS    = 4.0 * CFG_PERIOD_NS;
    localparam real         CFG_RESET_MIN_NS     = 3.0 * CFG_PERIOD_NS;

    localparam int          MAX_LINES            = 32768;
    localparam int          MAX_BLOCKS           = 64;
    localparam int          HOST_TIMEOUT         = 4000;

    // ========================================================================
    // Run options
    // ========================================================================

    string       test_name      = "";
    int unsigned seed           = 1;
    real         core_period_ns = 1.176;
    real         core_target_ns = 1.176;
    real         cfg_phase_ns   = 3.3;
    real         watchdog_us    = 400.0;
    int          max_failures   = 4;
    int          failures       = 0;
    bit          trace_cfg      = 1'b0;
    bit          keep_going     = 1'b0;
    bit          trace_queues   = 1'b0;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clk_core = 1'b0;
    logic clk_cfg  = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_target_ns = core_period_ns;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("max_failures=%d", max_failures));
        trace_cfg  = $test$plusargs("trace_cfg");
        keep_going   = $test$plusargs("keep_going");
        trace_queues = $test$plusargs("trace_queues");
        void'($urandom(seed));
        cfg_phase_ns = 0.5 + ($urandom_range(900) / 100.0);
        fork
            forever #(core_period_ns / 2.0) clk_core = ~clk_core;
            begin
                #(cfg_phase_ns);
                forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
            end
        join_none
    end

    longint unsigned core_cycle = 0;

    always @(posedge clk_core) core_cycle <= core_cycle + 1;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic          rst_core_n  = 1'b1;
    logic          rst_cfg_n   = 1'b1;

    logic [3:0]    smp_valid   = '0;
    wire  [3:0]    smp_ready;
    logic [95:0]   smp_data    = '0;

    logic          est_valid   = 1'b0;
    wire           est_ready;
    logic [1:0]    est_antenna = '0;
    logic [7:0]    est_addr    = '0;
    logic [127:0]  est_data    = '0;

    wire           eq_valid;
    logic          eq_ready    = 1'b0;
    wire  [31:0]   eq_data;
    wire           eq_first;
    wire           eq_last;

    logic          cfg_req     = 1'b0;
    logic          cfg_we      = 1'b0;
    logic [5:0]    cfg_addr    = '0;
    logic [31:0]   cfg_wdata   = '0;
    wire  [31:0]   cfg_rdata;
    wire           cfg_ack;

    logic          scan_en     = 1'b0;
    logic [7:0]    scan_in     = '0;
    wire  [7:0]    scan_out;

    fde_top dut (
        .clk_core    (clk_core),
        .clk_cfg     (clk_cfg),
        .rst_core_n  (rst_core_n),
        .rst_cfg_n   (rst_cfg_n),
        .smp_valid   (smp_valid),
        .smp_ready   (smp_ready),
        .smp_data    (smp_data),
        .est_valid   (est_valid),
        .est_ready   (est_ready),
        .est_antenna (est_antenna),
        .est_addr    (est_addr),
        .est_data    (est_data),
        .eq_valid    (eq_valid),
        .eq_ready    (eq_ready),
        .eq_data     (eq_data),
        .eq_first    (eq_first),
        .eq_last     (eq_last),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .cfg_ack     (cfg_ack),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .scan_cfg_in (1'b0),
        .scan_cfg_out()
    );

    // ========================================================================
    // Verdict
    // ========================================================================

    function automatic string now_text();
        return $sformatf("%0.3f ns (core cycle %0d)", $realtime, core_cycle);
    endfunction

    task automatic finish_run();
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL test=%s: %0d failure(s), first one above", test_name, failures);
        $finish;
    endtask

    // With +keep_going the run carries on after max_failures, printing no
    // more of them, so that a figure can still be read while debugging.
    task automatic fail(input string reason);
        failures++;
        if (failures <= max_failures)
            $display("BENCH FAIL test=%s at %s: %s", test_name, now_text(), reason);
        if (failures >= max_failures && !keep_going)
            finish_run();
    endtask

    function automatic void note(input string text);
        $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    initial begin : watchdog
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test did not finish within %0.1f us", watchdog_us));
        finish_run();
    end

    // ========================================================================
    // Reset monitors
    // ========================================================================

    // Checks are armed by the first reset that the bench drives, so that
    // nothing is judged before a reset has acted.
    bit         checks_armed      = 1'b0;
    int         core_reset_count  = 0;
    realtime    core_reset_fall   = 0;
    realtime    core_reset_rise   = 0;
    realtime    cfg_reset_rise    = 0;

    always @(negedge rst_core_n) begin
        core_reset_count++;
        core_reset_fall = $realtime;
    end

    always @(posedge rst_core_n) core_reset_rise = $realtime;

    always @(posedge rst_cfg_n) cfg_reset_rise = $realtime;

    always @(posedge clk_core) begin
        if (checks_armed && !rst_core_n) begin
            if (smp_ready !== 4'b0000)
                fail($sformatf("smp_ready = %b while rst_core_n is low", smp_ready));
            if (est_ready !== 1'b0)
                fail("est_ready high while rst_core_n is low");
            if (eq_valid !== 1'b0)
                fail("eq_valid high while rst_core_n is low");
        end
    end

    always @(posedge clk_cfg) begin
        if (checks_armed && !rst_cfg_n && cfg_ack !== 1'b0)
            fail("cfg_ack high while rst_cfg_n is low");
    end

    // After rst_cfg_n rises the register side stays in reset for the two
    // synchronizer stages and the distribution register, takes a request at
    // the fourth clk_cfg edge at the earliest and sets cfg_ack three edges
    // later, so cfg_ack is seen high at the eighth edge at the earliest. A
    // core reset near the release completes an access early and is left out.
    localparam int CFG_RELEASE_ACK_EDGE = 8;

    int cfg_edges_released = 1000;

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n)
            cfg_edges_released = 0;
        else if (cfg_edges_released < 1000)
            cfg_edges_released++;
        if (checks_armed && rst_cfg_n && cfg_ack === 1'b1 && cfg_edges_released < CFG_RELEASE_ACK_EDGE
            && core_reset_fall < cfg_reset_rise - 3.0 * CFG_PERIOD_NS)
            fail($sformatf("cfg_ack seen high at clk_cfg edge %0d after rst_cfg_n rose, edge %0d is the earliest",
                           cfg_edges_released, CFG_RELEASE_ACK_EDGE));
    end

    // A release in the same time step as a clk_cfg edge has no defined order
    // against the edge, so it is moved 50 ps later.
    task automatic clear_of_cfg_edge();
        real offset;
        offset = ($realtime - cfg_phase_ns) - 5.0 * $floor(($realtime - cfg_phase_ns) / 5.0);
        if (offset < 0.01 || offset > 4.99)
            #0.05;
    endtask

    task automatic pulse_core_reset(input real length_ns);
        checks_armed = 1'b1;
        bench_mask   = 4'b1111;
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_cfg_reset(input real length_ns);
        checks_armed = 1'b1;
        rst_cfg_n = 1'b0;
        #(length_ns);
        clear_of_cfg_edge();
        rst_cfg_n = 1'b1;
    endtask

    task automatic pulse_both_resets(input real core_ns, input real cfg_ns);
        checks_armed = 1'b1;
        bench_mask   = 4'b1111;
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        fork
            begin #(core_ns); rst_core_n = 1'b1; end
            begin #(cfg_ns);  clear_of_cfg_edge(); rst_cfg_n = 1'b1; end
        join
    endtask

    // ========================================================================
    // Register port host
    // ========================================================================

    typedef enum logic [1:0] {HOST_IDLE, HOST_REQUEST, HOST_RELEASE} host_state_t;

    host_state_t host_state      = HOST_IDLE;
    bit          host_pending    = 1'b0;
    bit          host_op_we      = 1'b0;
    logic [5:0]  host_op_addr    = '0;
    logic [31:0] host_op_wdata   = '0;
    logic [31:0] host_op_rdata   = '0;
    bit          host_op_aborted = 1'b0;
    int unsigned host_issued     = 0;
    int unsigned host_done       = 0;
    int          host_wait       = 0;
    realtime     host_req_time   = 0;
    realtime     host_ack_time   = 0;
    longint      host_req_cycle  = 0;
    longint      host_ack_cycle  = 0;
    int unsigned host_req_count  = 0;
    bit          host_keeps_req  = 1'b0;
    int          access_min      = 1000;
    int          access_max      = 0;

    // An access crosses two synchronizer stages each way and both sides
    // register their handshake, so cfg_ack is seen at the fifth clk_cfg edge
    // after cfg_req rose at the earliest, whatever the core clock. A core
    // reset completes an access at once and is left out.
    localparam int ACCESS_MIN_EDGES = 5;

    task automatic check_access_cycles();
        int cycles;
        cycles = int'((host_ack_time - host_req_time) / CFG_PERIOD_NS);
        if (core_reset_fall > host_req_time - 4.0 * CFG_PERIOD_NS)
            return;
        if (cycles < access_min)
            access_min = cycles;
        if (cycles > access_max)
            access_max = cycles;
        if (cycles < ACCESS_MIN_EDGES)
            fail($sformatf("register port: cfg_ack for the %s of address 0x%02h seen %0d clk_cfg edges after cfg_req rose, at least %0d expected",
                           host_op_we ? "write" : "read", host_op_addr, cycles, ACCESS_MIN_EDGES));
    endtask

    // The host is an agent of the clk_cfg domain: its reset drops the request
    // and abandons the access, which the bench then reports as aborted. With
    // host_keeps_req it stands outside that reset and holds its request.
    always @(posedge clk_cfg) begin
        if (!rst_cfg_n && !host_keeps_req) begin
            cfg_req <= 1'b0;
            if (host_state != HOST_IDLE) begin
                host_op_aborted = 1'b1;
                host_state      = HOST_IDLE;
                host_done++;
            end
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (host_pending) begin
                        if (cfg_ack)
                            host_wait++;
                        else begin
                            host_pending  = 1'b0;
                            cfg_req      <= 1'b1;
                            cfg_we       <= host_op_we;
                            cfg_addr     <= host_op_addr;
                            cfg_wdata    <= host_op_we ? host_op_wdata : $urandom;
                            host_req_time = $realtime;
                            host_req_cycle = longint'(core_cycle);
                            host_req_count++;
                            host_wait     = 0;
                            host_state    = HOST_REQUEST;
                        end
                        if (host_wait > HOST_TIMEOUT)
                            fail("register port: cfg_ack never fell before a new access");
                    end
                end
                HOST_REQUEST: begin
                    if (cfg_ack) begin
                        host_op_rdata = cfg_rdata;
                        host_ack_time = $realtime;
                        host_ack_cycle = longint'(core_cycle);
                        check_access_cycles();
                        cfg_req      <= 1'b0;
                        host_wait     = 0;
                        host_state    = HOST_RELEASE;
                    end else if (++host_wait > HOST_TIMEOUT) begin
                        fail($sformatf("register port: no cfg_ack for %s of address 0x%02h within %0d clk_cfg cycles",
                                       host_op_we ? "write" : "read", host_op_addr, HOST_TIMEOUT));
                        host_wait = 0;
                    end
                end
                HOST_RELEASE: begin
                    if (!cfg_ack) begin
                        if (trace_cfg)
                            note($sformatf("cfg %s 0x%02h data 0x%08h, request at %0.3f ns, acknowledge at %0.3f ns",
                                           host_op_we ? "write" : "read ", host_op_addr,
                                           host_op_we ? host_op_wdata : host_op_rdata, host_req_time, host_ack_time));
                        host_state = HOST_IDLE;
                        host_done++;
                    end else if (++host_wait > HOST_TIMEOUT) begin
                        fail("register port: cfg_ack stays high after cfg_req fell");
                        host_wait = 0;
                    end
                end
                default: host_state = HOST_IDLE;
            endcase
        end
    end

    task automatic cfg_start(input bit we, input logic [5:0] addr, input logic [31:0] data);
        wait (host_state == HOST_IDLE && !host_pending && host_done == host_issued);
        host_op_we      = we;
        host_op_addr    = addr;
        host_op_wdata   = data;
        host_op_aborted = 1'b0;
        host_issued++;
        host_pending    = 1'b1;
    endtask

    task automatic cfg_finish(output logic [31:0] rdata, output bit aborted);
        wait (host_done == host_issued);
        rdata   = host_op_rdata;
        aborted = host_op_aborted;
    endtask

    task automatic cfg_write(input logic [5:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit          aborted;
        cfg_start(1'b1, addr, data);
        cfg_finish(unused, aborted);
        if (aborted)
            fail($sformatf("register write of 0x%02h aborted", addr));
    endtask

    task automatic cfg_read(input logic [5:0] addr, output logic [31:0] data);
        bit aborted;
        cfg_start(1'b0, addr, '0);
        cfg_finish(data, aborted);
        if (aborted)
            fail($sformatf("register read of 0x%02h aborted", addr));
    endtask

    task automatic expect_register(input logic [5:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        cfg_read(addr, data);
        if (data !== value)
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    endtask

    // Accesses issued back to back, each in the clk_cfg cycle after the last
    // acknowledge fell, with alternating values, so that a stale acknowledge
    // or stale read data from the access before shows as a wrong value.
    task automatic register_burst(input string what);
        for (int i = 0; i < 8; i++) begin
            cfg_write(REG_NOISE_VAR, 32'h5a5a_0000 + i);
            expect_register(REG_NOISE_VAR, 32'h5a5a_0000 + i, {what, ", read after write"});
            expect_register(REG_ID, ID_VALUE, {what, ", ID after NOISE_VAR"});
            cfg_write(REG_EST_SHIFT, i & 32'hf);
            expect_register(REG_EST_SHIFT, i & 32'hf, {what, ", EST_SHIFT after write"});
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        cfg_read(REG_STATUS, status);
    endtask

    task automatic report_status(input string what);
        logic [31:0] status;
        logic [31:0] blocks_in_count;
        logic [31:0] blocks_out_count;
        read_status(status);
        cfg_read(REG_BLOCKS_IN, blocks_in_count);
        cfg_read(REG_BLOCKS_OUT, blocks_out_count);
        note($sformatf("%s: STATUS 0x%08h, BLOCKS_IN %0d, BLOCKS_OUT %0d", what, status,
                       blocks_in_count, blocks_out_count));
    endtask

    task automatic wait_status(input int bit_index, input bit value, input int timeout_us, input string what);
        logic [31:0] status;
        realtime     limit;
        limit = $realtime + timeout_us * 1000.0;
        forever begin
            read_status(status);
            if (status[bit_index] == value)
                break;
            if ($realtime > limit) begin
                fail($sformatf("%s: STATUS[%0d] not %0d after %0d us (STATUS 0x%08h)",
                               what, bit_index, value, timeout_us, status));
                break;
            end
        end
    endtask

    function automatic logic [31:0] ctrl_value(input bit run, input bit mode, input int log2n, input bit flush);
        return {23'd0, flush, log2n[3:0], 2'b00, mode, run};
    endfunction

    // ========================================================================
    // Estimate source
    // ========================================================================

    logic [127:0] est_words [0:1023];
    int           est_count = 0;
    int           est_next  = 0;
    bit           est_restart = 1'b0;

    always @(posedge clk_core) begin
        if (est_valid && est_ready)
            est_next++;
        if (est_restart) begin
            est_restart = 1'b0;
            est_next    = 0;
        end
        if (est_next < est_count) begin
            est_valid   <= 1'b1;
            est_antenna <= est_next[9:8];
            est_addr    <= est_next[7:0];
            est_data    <= est_words[est_next];
        end else begin
            est_valid   <= 1'b0;
        end
    end

    // Starts a load of all 4 x 256 words. The valid is raised at the next
    // edge whether or not the core is in reset.
    task automatic est_start();
        est_count   = 1024;
        est_restart = 1'b1;
        @(posedge clk_core);
    endtask

    task automatic est_wait(input int timeout_us);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (est_next < est_count) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail($sformatf("estimate load stalled at word %0d of %0d", est_next, est_count));
                break;
            end
        end
    endtask

    // ========================================================================
    // Antenna mask
    // ========================================================================

    // bench_mask is the mask in use as the bench knows it. While mask_settled
    // is set, every masked antenna's smp_ready must stay low.
    logic [3:0]   bench_mask   = 4'b1111;
    bit           mask_settled = 1'b1;

    always @(posedge clk_core) begin
        if (checks_armed && mask_settled && (smp_ready & ~bench_mask) != 4'b0000)
            fail($sformatf("smp_ready = %b with ANT_EN %b applied, a masked antenna must take no sample",
                           smp_ready, bench_mask));
    end

    // ========================================================================
    // Sample sources
    // ========================================================================

    // Each antenna keeps its own queue: samples from smp_accepted[a] up to
    // smp_arrived[a] have arrived and wait for smp_ready[a]. Arrivals come
    // all at once (rate 0) or at a fixed rate shared by the four antennas,
    // as from one front end.
    logic [95:0]  smp_lines [0:MAX_LINES-1];
    int           smp_accepted   [4] = '{0, 0, 0, 0};
    int           smp_arrived    [4] = '{0, 0, 0, 0};
    int           smp_gap_left   [4] = '{0, 0, 0, 0};
    int           smp_backlog_max[4] = '{0, 0, 0, 0};
    longint       smp_backlog_at [4] = '{0, 0, 0, 0};
    int           smp_end        = 0;
    int           smp_limit      = 0;
    int           smp_rate_q16   = 0;
    int           smp_rate_acc   = 0;
    int           smp_gap_permille = 0;
    int           smp_gap_max    = 0;
    int           smp_skew_max   = 0;
    bit           smp_restart    = 1'b0;
    bit           smp_track_backlog = 1'b0;

    // A masked antenna's source is silent. A source that resumes after a
    // mask change skips to the first line of the block that it joins, and
    // one about to be masked offers no line past its cap.
    int           smp_skip       [4] = '{0, 0, 0, 0};
    int           smp_cap        [4] = '{MAX_LINES, MAX_LINES, MAX_LINES, MAX_LINES};
    logic [3:0]   smp_silent         = 4'b0000;

    function automatic int smp_line(input int a);
        return smp_accepted[a] + smp_skip[a];
    endfunction

    always @(posedge clk_core) begin
        int lowest;
        int highest;

        for (int a = 0; a < 4; a++)
            if (smp_valid[a] && smp_ready[a])
                smp_accepted[a]++;

        if (smp_restart) begin
            smp_restart = 1'b0;
            for (int a = 0; a < 4; a++) begin
                smp_accepted[a]    = 0;
                smp_arrived[a]     = 0;
                smp_gap_left[a]    = 0;
                smp_backlog_max[a] = 0;
                smp_skip[a]        = 0;
                smp_cap[a]         = MAX_LINES;
            end
            smp_rate_acc = 0;
            smp_skew_max = 0;
            smp_valid   <= 4'b0000;
        end else begin
            // arrivals
            if (smp_rate_q16 == 0) begin
                for (int a = 0; a < 4; a++)
                    smp_arrived[a] = smp_end;
            end else begin
                smp_rate_acc += smp_rate_q16;
                while (smp_rate_acc >= 65536) begin
                    smp_rate_acc -= 65536;
                    for (int a = 0; a < 4; a++)
                        if (smp_arrived[a] < smp_end)
                            smp_arrived[a]++;
                end
            end

            // offer
            for (int a = 0; a < 4; a++) begin
                if (smp_valid[a] && !smp_ready[a]) begin
                    // hold until transferred
                end else if (smp_gap_left[a] > 0) begin
                    smp_gap_left[a]--;
                    smp_valid[a] <= 1'b0;
                end else if (smp_gap_permille > 0 && $urandom_range(999) < smp_gap_permille) begin
                    smp_gap_left[a] = $urandom_range(smp_gap_max, 1) - 1;
                    smp_valid[a] <= 1'b0;
                end else if (!smp_silent[a] && smp_line(a) < smp_arrived[a] && smp_line(a) < smp_limit
                             && smp_line(a) < smp_cap[a]) begin
                    smp_valid[a]           <= 1'b1;
                    smp_data[24*a +: 24]   <= smp_lines[smp_line(a)][24*a +: 24];
                end else begin
                    smp_valid[a] <= 1'b0;
                end
            end

            // queue statistics
            lowest  = smp_accepted[0];
            highest = smp_accepted[0];
            for (int a = 0; a < 4; a++) begin
                if (smp_track_backlog && smp_arrived[a] - smp_accepted[a] > smp_backlog_max[a]) begin
                    smp_backlog_max[a] = smp_arrived[a] - smp_accepted[a];
                    smp_backlog_at[a]  = longint'(core_cycle);
                end
                if (smp_accepted[a] < lowest)
                    lowest = smp_accepted[a];
                if (smp_accepted[a] > highest)
                    highest = smp_accepted[a];
            end
            if (highest - lowest > smp_skew_max)
                smp_skew_max = highest - lowest;
        end
    end

    task automatic sources_restart();
        smp_end      = 0;
        smp_limit    = 0;
        smp_restart  = 1'b1;
        @(posedge clk_core);
        @(posedge clk_core);
    endtask

    // Masked antennas take no samples, so only the enabled ones are awaited
    function automatic bit all_accepted(input int count);
        for (int a = 0; a < 4; a++)
            if (bench_mask[a] && smp_line(a) < count)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_accepted(input int count, input int timeout_us, input string what);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (!all_accepted(count)) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail($sformatf("%s: samples accepted %0d %0d %0d %0d, waiting for %0d; %0d blocks out, smp_ready %b",
                               what, smp_accepted[0], smp_accepted[1], smp_accepted[2],
                               smp_accepted[3], count, blocks_out, smp_ready));
                report_status(what);
                break;
            end
        end
    endtask

    // ========================================================================
    // Output sink and checker
    // ========================================================================

    typedef struct packed {
        logic [31:0] data;
        logic        first;
        logic        last;
        logic [15:0] block;
        logic [15:0] index;
    } expect_t;

    expect_t      expected [$];
    string        expected_scenario = "";
    longint       first_cycle [$];
    int           blocks_out         = 0;
    int           eq_stall_left      = 0;
    int           eq_low_permille    = 0;
    int           eq_low_max         = 0;
    int           eq_low_left        = 0;
    bit           eq_hold            = 1'b0;
    logic [33:0]  eq_held            = '0;
    int           eq_hold_resets     = 0;
    bit           eq_valid_forbidden = 1'b0;
    int           eq_blocked         = 0;
    bit           eq_stall_armed     = 1'b0;
    int           eq_stall_block     = 0;
    int           eq_stall_length    = 0;
    int           eq_blocked_max     = 0;
    bit           zero_mode          = 1'b0;
    int           zero_size          = 0;
    int           zero_index         = 0;
    longint       block_first [MAX_BLOCKS];

    always @(posedge clk_core) begin
        expect_t item;

        // stream rule: valid holds with unchanged data until transferred
        if (checks_armed && eq_hold && rst_core_n && core_reset_count == eq_hold_resets) begin
            if (!eq_valid)
                fail("eq_valid fell before the value was transferred");
            else if ({eq_data, eq_first, eq_last} !== eq_held)
                fail($sformatf("eq_ value changed while eq_ready was low: %h first %b last %b became %h first %b last %b",
                               eq_held[33:2], eq_held[1], eq_held[0], eq_data, eq_first, eq_last));
        end

        if (checks_armed && eq_valid_forbidden && eq_valid)
            fail($sformatf("spurious eq_valid with no block in the design: eq_data %h first %b last %b",
                           eq_data, eq_first, eq_last));

        // With ANT_EN = 0 blocks leave at the schedule's rate with every value
        // zero, however many the padded fills make.
        if (checks_armed && eq_valid && eq_ready && zero_mode) begin
            if (eq_data !== 32'h0 || eq_first !== (zero_index == 0) || eq_last !== (zero_index == zero_size - 1))
                fail($sformatf("ANT_EN 0000 block %0d address %0d: expected 00000000 first %b last %b, got %h first %b last %b",
                               blocks_out, zero_index, zero_index == 0, zero_index == zero_size - 1,
                               eq_data, eq_first, eq_last));
            if (zero_index == 0)
                first_cycle.push_back(longint'(core_cycle));
            if (zero_index == zero_size - 1) begin
                zero_index = 0;
                blocks_out++;
            end else begin
                zero_index++;
            end
        end else if (checks_armed && eq_valid && eq_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("spurious eq_ output %h first %b last %b with no value expected",
                               eq_data, eq_first, eq_last));
            end else begin
                item = expected.pop_front();
                if (eq_data !== item.data || eq_first !== item.first || eq_last !== item.last)
                    fail($sformatf("%s block %0d address %0d: expected %h first %b last %b, got %h first %b last %b",
                                   expected_scenario, item.block, item.index, item.data, item.first, item.last,
                                   eq_data, eq_first, eq_last));
                if (item.first) begin
                    first_cycle.push_back(longint'(core_cycle));
                    block_first[item.block] = longint'(core_cycle);
                    if (trace_queues)
                        note($sformatf("block %0d out, queues %0d %0d %0d %0d", item.block,
                                       smp_arrived[0] - smp_accepted[0], smp_arrived[1] - smp_accepted[1],
                                       smp_arrived[2] - smp_accepted[2], smp_arrived[3] - smp_accepted[3]));
                end
                if (item.last)
                    blocks_out++;
            end
        end

        // longest wait of a valid output on eq_ready
        if (eq_valid && !eq_ready && rst_core_n)
            eq_blocked++;
        else
            eq_blocked = 0;
        if (eq_blocked > eq_blocked_max)
            eq_blocked_max = eq_blocked;

        eq_hold        = eq_valid && !eq_ready && rst_core_n;
        eq_held        = {eq_data, eq_first, eq_last};
        eq_hold_resets = core_reset_count;

        // next eq_ready
        if (eq_stall_armed && first_cycle.size() > eq_stall_block) begin
            eq_stall_armed = 1'b0;
            eq_stall_left  = eq_stall_length;
        end
        if (eq_stall_left > 0) begin
            eq_stall_left--;
            eq_ready <= 1'b0;
        end else if (eq_low_left > 0) begin
            eq_low_left--;
            eq_ready <= 1'b0;
        end else if (eq_low_permille > 0 && $urandom_range(999) < eq_low_permille) begin
            eq_low_left = $urandom_range(eq_low_max, 1) - 1;
            eq_ready <= 1'b0;
        end else begin
            eq_ready <= 1'b1;
        end
    end

    task automatic outputs_discard();
        expected.delete();
        first_cycle.delete();
    endtask

    task automatic wait_outputs(input int timeout_us, input string what);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (expected.size() > 0) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail($sformatf("%s: %0d values still missing, next is %s block %0d address %0d",
                               what, expected.size(), expected_scenario, expected[0].block, expected[0].index));
                report_status(what);
                break;
            end
        end
    endtask

    // ========================================================================
    // Scenario vectors
    // ========================================================================

    logic [31:0]  twiddle_words [0:255];
    logic [31:0]  scenario_cfg  [0:MAX_BLOCKS+4];
    logic [31:0]  eq_lines      [0:MAX_LINES-1];

    string        scenario_name     = "";
    bit           scenario_mode     = 1'b0;
    logic [31:0]  scenario_noise    = '0;
    logic [31:0]  scenario_shift    = '0;
    int           scenario_blocks   = 0;
    int           scenario_total    = 0;
    int           scenario_log2n  [MAX_BLOCKS];
    int           scenario_offset [MAX_BLOCKS];
    bit           twiddles_loaded   = 1'b0;

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic read_vectors(input string path, output bit ok);
        ok = file_exists(path);
        if (!ok)
            fail($sformatf("vector file %s is missing, so this check cannot run", path));
    endtask

    task automatic load_twiddles_file();
        bit ok;
        read_vectors({CASES, "twiddle.hex"}, ok);
        if (ok)
            $readmemh({CASES, "twiddle.hex"}, twiddle_words);
        else
            finish_run();
    endtask

    task automatic load_scenario(input string name);
        string base;
        bit    ok;
        bit    all_ok;
        base   = {CASES, "sys_", name};
        all_ok = 1'b1;
        read_vectors({base, ".cfg.hex"}, ok); all_ok &= ok;
        read_vectors({base, ".smp.hex"}, ok); all_ok &= ok;
        read_vectors({base, ".est.hex"}, ok); all_ok &= ok;
        read_vectors({base, ".eq.hex"},  ok); all_ok &= ok;
        if (!all_ok)
            finish_run();

        for (int i = 0; i <= MAX_BLOCKS + 4; i++)
            scenario_cfg[i] = '0;
        $readmemh({base, ".cfg.hex"}, scenario_cfg);
        $readmemh({base, ".smp.hex"}, smp_lines);
        $readmemh({base, ".est.hex"}, est_words);
        $readmemh({base, ".eq.hex"},  eq_lines);

        scenario_name   = name;
        scenario_mode   = scenario_cfg[0][0];
        scenario_noise  = scenario_cfg[1];
        scenario_shift  = scenario_cfg[2];
        scenario_blocks = int'(scenario_cfg[3]);
        scenario_total  = int'(scenario_cfg[4]);
        if (scenario_blocks < 1 || scenario_blocks > MAX_BLOCKS || scenario_total > MAX_LINES) begin
            fail($sformatf("scenario %s: %0d blocks, %0d samples do not fit the bench",
                           name, scenario_blocks, scenario_total));
            finish_run();
        end
        for (int b = 0; b < scenario_blocks; b++) begin
            scenario_log2n[b]  = int'(scenario_cfg[5 + b]);
            scenario_offset[b] = (b == 0) ? 0 : scenario_offset[b-1] + (1 << scenario_log2n[b-1]);
        end
        if (scenario_offset[scenario_blocks-1] + (1 << scenario_log2n[scenario_blocks-1]) != scenario_total) begin
            fail($sformatf("scenario %s: block sizes do not add up to %0d samples", name, scenario_total));
            finish_run();
        end
        note($sformatf("scenario %s: mode %0d, %0d blocks, %0d samples per antenna",
                       name, scenario_mode, scenario_blocks, scenario_total));
    endtask

    // Queues the expected output of blocks first .. first + count - 1.
    task automatic expect_blocks(input int first, input int count);
        expect_t item;
        expected_scenario = scenario_name;
        for (int b = first; b < first + count; b++) begin
            for (int i = 0; i < (1 << scenario_log2n[b]); i++) begin
                item.data  = eq_lines[scenario_offset[b] + i];
                item.first = (i == 0);
                item.last  = (i == (1 << scenario_log2n[b]) - 1);
                item.block = b[15:0];
                item.index = i[15:0];
                expected.push_back(item);
            end
        end
    endtask

    // ========================================================================
    // Test steps
    // ========================================================================

    logic [31:0]  reset_value [0:9];
    int           blocks_since_reset = 0;

    // Reads every register after the first reset. Their values are the
    // reset values against which later core resets are judged.
    task automatic record_reset_values();
        for (int r = 0; r <= 9; r++)
            if (r != REG_TWD_DATA)
                cfg_read(r[5:0], reset_value[r]);
        if (reset_value[REG_ID] !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", reset_value[REG_ID], ID_VALUE));
        if (reset_value[REG_ANT_EN] !== ANT_EN_RESET)
            fail($sformatf("ANT_EN reads 0x%08h after reset, expected 0x%08h", reset_value[REG_ANT_EN], ANT_EN_RESET));
        if (reset_value[REG_CTRL][0] !== 1'b0)
            fail("CTRL.RUN is set after reset");
        if (reset_value[REG_STATUS][STATUS_CORE_RESET] !== 1'b1)
            fail("STATUS.CORE_RESET is clear after the power-up core reset");
        if (reset_value[REG_BLOCKS_IN] !== 0 || reset_value[REG_BLOCKS_OUT] !== 0)
            fail("block counters are not 0 after reset");
        expect_register(REG_UNMAPPED, 32'h0, "unmapped address");

        // read-only and unmapped addresses ignore writes
        cfg_write(REG_ID, 32'h0);
        cfg_write(REG_BLOCKS_OUT, 32'h5a5a_5a5a);
        cfg_write(REG_UNMAPPED, 32'hffff_ffff);
        expect_register(REG_ID,         ID_VALUE, "ID after a write");
        expect_register(REG_BLOCKS_OUT, 32'h0,    "BLOCKS_OUT after a write");
        expect_register(REG_UNMAPPED,   32'h0,    "unmapped address after a write");
    endtask

    task automatic expect_reset_values(input string what);
        expect_register(REG_CTRL,       reset_value[REG_CTRL],       what);
        expect_register(REG_NOISE_VAR,  reset_value[REG_NOISE_VAR],  what);
        expect_register(REG_EST_SHIFT,  reset_value[REG_EST_SHIFT],  what);
        expect_register(REG_TWD_ADDR,   reset_value[REG_TWD_ADDR],   what);
        expect_register(REG_BLOCKS_IN,  32'h0,                       what);
        expect_register(REG_BLOCKS_OUT, 32'h0,                       what);
        expect_register(REG_ANT_EN,     ANT_EN_RESET,                what);
    endtask

    task automatic clear_core_reset_flag();
        logic [31:0] status;
        cfg_write(REG_STATUS, 32'h1);
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b0)
            fail("STATUS.CORE_RESET does not clear on a write of 1");
    endtask

    task automatic power_up();
        #(2.0);
        pulse_both_resets(3.0 * CORE_RESET_MIN_NS, 3.0 * CFG_RESET_MIN_NS);
        repeat (2) @(posedge clk_cfg);
        record_reset_values();
        clear_core_reset_flag();
        counts_restart();
    endtask

    task automatic write_twiddles();
        cfg_write(REG_TWD_ADDR, 32'h0);
        for (int m = 0; m < 256; m++)
            cfg_write(REG_TWD_DATA, twiddle_words[m]);
        expect_register(REG_TWD_ADDR, 32'h0, "TWD_ADDR after 256 entries");
        twiddles_loaded = 1'b1;
    endtask

    // Writes the table (after power-up only), the estimates and the
    // channel-inverse registers of the loaded scenario, with RUN clear.
    task automatic configure(input bit with_estimates);
        if (with_estimates)
            est_start();
        if (!twiddles_loaded) begin
            load_twiddles_file();
            write_twiddles();
        end
        cfg_write(REG_NOISE_VAR, scenario_noise);
        cfg_write(REG_EST_SHIFT, scenario_shift);
        if (with_estimates)
            est_wait(200);
        expect_register(REG_NOISE_VAR, scenario_noise, "NOISE_VAR readback");
        expect_register(REG_EST_SHIFT, scenario_shift & 32'hf, "EST_SHIFT readback");
    endtask

    task automatic start_run();
        cfg_write(REG_CTRL, ctrl_value(1'b1, scenario_mode, scenario_log2n[0], 1'b0));
        expect_register(REG_CTRL, ctrl_value(1'b1, scenario_mode, scenario_log2n[0], 1'b0), "CTRL readback");
    endtask

    task automatic stop_run();
        cfg_write(REG_CTRL, ctrl_value(1'b0, scenario_mode, scenario_log2n[scenario_blocks-1], 1'b0));
    endtask

    // Feeds every block of the loaded scenario. Where the size changes, the
    // last sample of the block before is held until the new LOG2N has been
    // written, and the write is made only once that block has started, so
    // the new size applies exactly to the next block. The west-edge register
    // holds up to two samples, so the block has started once its third
    // sample has been accepted.
    task automatic feed_scenario(input int timeout_us);
        int change;
        smp_end   = scenario_total;
        smp_limit = 0;
        change    = 1;
        while (1) begin
            while (change < scenario_blocks && scenario_log2n[change] == scenario_log2n[change-1])
                change++;
            if (change >= scenario_blocks) begin
                smp_limit = scenario_total;
                break;
            end
            smp_limit = scenario_offset[change] - 1;
            wait_accepted(scenario_offset[change-1] + 3, timeout_us, "third sample before a size change");
            cfg_write(REG_CTRL, ctrl_value(1'b1, scenario_mode, scenario_log2n[change], 1'b0));
            change++;
        end
        wait_accepted(scenario_total, timeout_us, "all samples of the scenario");
    endtask

    task automatic flush(input int timeout_us, input string what);
        cfg_write(REG_CTRL, ctrl_value(1'b1, scenario_mode, scenario_log2n[scenario_blocks-1], 1'b1));
        wait_outputs(timeout_us, what);
        wait_status(STATUS_FLUSHING, 1'b0, timeout_us, what);
    endtask

    task automatic check_block_counts(input string what);
        expect_register(REG_BLOCKS_IN,  blocks_since_reset, {what, ", BLOCKS_IN"});
        expect_register(REG_BLOCKS_OUT, blocks_since_reset, {what, ", BLOCKS_OUT"});
        if (blocks_out != blocks_since_reset)
            fail($sformatf("%s: %0d blocks left on eq_, %0d expected", what, blocks_out, blocks_since_reset));
    endtask

    // One whole scenario from an empty engine: expected output queued, all
    // samples fed, flush, every block compared.
    task automatic play_scenario(input int timeout_us);
        expect_blocks(0, scenario_blocks);
        blocks_since_reset += scenario_blocks;
        feed_scenario(timeout_us);
        flush(timeout_us, {"scenario ", scenario_name});
        check_block_counts({"scenario ", scenario_name});
    endtask

    task automatic restart_traffic();
        sources_restart();
        outputs_discard();
    endtask

    task automatic counts_restart();
        blocks_since_reset = 0;
        blocks_out         = 0;
    endtask

    // ========================================================================
    // Workload: OFDM and single-carrier throughput
    // ========================================================================

    function automatic string block_spacing();
        string text;
        text = "";
        for (int b = 1; b < first_cycle.size(); b++)
            text = {text, $sformatf(" %0d", first_cycle[b] - first_cycle[b-1])};
        return text;
    endfunction

    function automatic string cycles_text(input longint span, input int blocks);
        if (span % blocks == 0)
            return $sformatf("%0d", span / blocks);
        return $sformatf("%0.2f", real'(span) / real'(blocks));
    endfunction

    task automatic test_workload();
        longint span;
        int     k;
        int     m;

        power_up();

        // OFDM at 1,024 points, source never empty
        load_scenario("ofdm1024");
        restart_traffic();
        configure(1'b1);
        start_run();
        play_scenario(200);
        if (first_cycle.size() < 7)
            fail("workload: too few OFDM blocks for a steady-state figure");
        else begin
            // Block 0 follows the weight sweep and block B-1 the end of the
            // source, so the figure spans slots in which every job is present.
            k    = 2;
            m    = scenario_blocks - 4;
            span = first_cycle[k + m] - first_cycle[k];
            $display("FIGURE symbol_cycles %s", cycles_text(span, m));
            note($sformatf("OFDM symbol period over blocks %0d to %0d, cycles between first outputs:%s",
                           k, k + m, block_spacing()));
        end

        // mode change to single carrier, new estimates
        stop_run();
        load_scenario("sc1024");
        restart_traffic();
        configure(1'b1);
        start_run();
        play_scenario(300);
        m = (scenario_blocks - 2) / 4;
        k = 1;
        if (m < 2 || first_cycle.size() < k + 4 * m + 1)
            fail("workload: too few single-carrier blocks for two whole rounds");
        else begin
            span = first_cycle[k + 4 * m] - first_cycle[k];
            $display("FIGURE sc_block_cycles %s", cycles_text(span, 4 * m));
            note($sformatf("single-carrier block period over blocks %0d to %0d, cycles between first outputs:%s",
                           k, k + 4 * m, block_spacing()));
        end
        stop_run();
    endtask

    // ========================================================================
    // Per-antenna sources at the single-carrier rate
    // ========================================================================

    task automatic test_sc_sources();
        power_up();
        load_scenario("sc1024");
        restart_traffic();
        configure(1'b1);
        start_run();

        // Arrivals start once the first sweep is done, so that the backlog
        // reflects the steady schedule and not the wait for weights.
        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 50, "first weight sweep");
        smp_rate_q16      = 39322;
        smp_track_backlog = 1'b1;
        play_scenario(300);
        smp_track_backlog = 1'b0;
        smp_rate_q16      = 0;

        note($sformatf("largest queue per antenna %0d %0d %0d %0d, largest skew between antennas %0d",
                       smp_backlog_max[0], smp_backlog_max[1], smp_backlog_max[2], smp_backlog_max[3],
                       smp_skew_max));
        // Antennas sampled together wait up to two slots of arrivals: one for
        // their own load slot and one for the spread of a block's fills over
        // the partitions (1,640 samples at 1,024 points).
        for (int a = 0; a < 4; a++)
            if (smp_backlog_max[a] > 1640)
                fail($sformatf("antenna %0d queue reached %0d samples at core cycle %0d, more than two slots of arrivals (first output at cycle %0d)",
                               a, smp_backlog_max[a], smp_backlog_at[a], first_cycle.size() > 0 ? first_cycle[0] : -1));
        if (smp_skew_max == 0)
            fail("the four antennas were always accepted together in single-carrier mode");
        stop_run();

        sc_flush_sweep();
    endtask

    // ========================================================================
    // Stalls, gaps and size changes
    // ========================================================================

    // Holds eq_ready low once the first value of a block has left, so the
    // stall always meets a running readout.
    task automatic long_stall_at_block(input int block, input int stall_cycles);
        eq_stall_block  = block;
        eq_stall_length = stall_cycles;
        eq_stall_armed  = 1'b1;
    endtask

    // The stall must have met a waiting output for longer than one slot,
    // else the case was not exercised.
    task automatic check_stall_exercised(input int slot_cycles, input string what);
        note($sformatf("%s: longest wait of eq_valid on eq_ready %0d cycles", what, eq_blocked_max));
        if (eq_blocked_max <= slot_cycles)
            fail($sformatf("%s: eq_ready was never low for more than a slot (%0d cycles) with an output waiting",
                           what, slot_cycles));
        eq_blocked_max = 0;
    endtask

    task automatic test_ofdm_stress();
        power_up();
        load_scenario("ofdm_sizes");
        restart_traffic();
        configure(1'b1);
        start_run();
        smp_gap_permille = 8;
        smp_gap_max      = 40;
        eq_low_permille  = 6;
        eq_low_max       = 30;
        long_stall_at_block(1, 1500);
        play_scenario(300);
        check_stall_exercised(1335, "OFDM size changes");

        // size decrease then increase at once after a flush
        load_scenario("ofdm64");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 6, 1'b0));
        configure(1'b1);
        start_run();
        long_stall_at_block(1, 200);
        play_scenario(100);
        check_stall_exercised(81, "OFDM at 64 points");
        load_scenario("ofdm256");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 8, 1'b0));
        configure(1'b1);
        start_run();
        long_stall_at_block(1, 400);
        play_scenario(100);
        check_stall_exercised(300, "OFDM at 256 points");
        stop_run();

        // estimates over the whole 16-bit range, every Booth digit code in
        // both channel-inverse lanes
        load_scenario("ofdm64_wide");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 6, 1'b0));
        configure(1'b1);
        start_run();
        play_scenario(100);
        stop_run();

        twiddle_writes_in_traffic();

        mask_cases("mask_ofdm", 4'b1011, 4'b0010, 4'b1011, 4'b1101, 100);
        mask_written_back(100);
    endtask

    // ========================================================================
    // Twiddle writes during transforms
    // ========================================================================

    // Entry 37 is odd, so only 1,024 points use it. It is spoiled while the
    // engines are idle and restored during back-to-back 256-point
    // transforms, which must not see the update. Each partition takes the
    // entry into its own buffer at once and writes it once its engine is
    // idle, so a second TWD_DATA write finds the port's buffer empty and is
    // acknowledged like any other access. A 1,024-point run then shows the
    // restored entry in every partition.
    localparam int TWD_SPARE_ENTRY = 37;

    task automatic timed_cfg_write(input logic [5:0] addr, input logic [31:0] data, output int cycles);
        cfg_write(addr, data);
        cycles = int'((host_ack_time - host_req_time) / CFG_PERIOD_NS);
    endtask

    task automatic twiddle_writes_in_traffic();
        int      plain_cycles;
        int      first_cycles;
        int      second_cycles;
        realtime limit;

        smp_gap_permille = 0;
        eq_low_permille  = 0;
        wait_status(STATUS_IDLE, 1'b1, 20, "idle before the twiddle writes");
        cfg_write(REG_TWD_ADDR, TWD_SPARE_ENTRY);
        cfg_write(REG_TWD_DATA, ~twiddle_words[TWD_SPARE_ENTRY]);

        load_scenario("ofdm256");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 8, 1'b0));
        configure(1'b1);
        start_run();
        expect_blocks(0, scenario_blocks);
        blocks_since_reset += scenario_blocks;
        smp_end   = scenario_total;
        smp_limit = scenario_total;

        // block 0 leaves while block 1 is transformed, blocks 2 and 3 follow
        limit = $realtime + 100000.0;
        while (first_cycle.size() == 0) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail("no output of the 256-point run before the twiddle writes");
                break;
            end
        end
        timed_cfg_write(REG_TWD_ADDR, TWD_SPARE_ENTRY, plain_cycles);
        timed_cfg_write(REG_TWD_DATA, twiddle_words[TWD_SPARE_ENTRY], first_cycles);
        timed_cfg_write(REG_TWD_DATA, twiddle_words[TWD_SPARE_ENTRY + 1], second_cycles);
        note($sformatf("during transforms: TWD_ADDR write %0d, TWD_DATA writes %0d and %0d clk_cfg cycles to cfg_ack",
                       plain_cycles, first_cycles, second_cycles));
        if (second_cycles > plain_cycles + 2)
            fail($sformatf("second TWD_DATA write during transforms waited %0d clk_cfg cycles for cfg_ack, a plain write %0d",
                           second_cycles, plain_cycles));
        if (first_cycle.size() > 2)
            fail("twiddle writes did not complete while the transforms ran back to back");

        wait_accepted(scenario_total, 100, "samples around the twiddle writes");
        flush(100, "256 points around the twiddle writes");
        check_block_counts("256 points around the twiddle writes");
        stop_run();
        expect_register(REG_TWD_ADDR, TWD_SPARE_ENTRY + 2, "TWD_ADDR after two writes during transforms");

        load_scenario("bpoint");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 10, 1'b0));
        configure(1'b1);
        start_run();
        play_scenario(200);
        stop_run();
    endtask

    task automatic test_sc_stress();
        power_up();
        load_scenario("sc64");
        restart_traffic();
        configure(1'b1);
        start_run();
        smp_gap_permille = 10;
        smp_gap_max      = 30;
        eq_low_permille  = 8;
        eq_low_max       = 20;
        long_stall_at_block(2, 250);
        play_scenario(100);
        check_stall_exercised(81, "single carrier at 64 points");

        // size change in single carrier: flush, then the new size
        load_scenario("sc1024");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 10, 1'b0));
        configure(1'b1);
        start_run();
        long_stall_at_block(5, 1800);
        play_scenario(400);
        check_stall_exercised(1335, "single carrier at 1,024 points");

        // odd size: the inverse transform's radix-2 pass comes first
        load_scenario("sc512");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 10, 1'b0));
        configure(1'b1);
        start_run();
        play_scenario(300);

        // symbols far above full scale saturate the output both ways
        load_scenario("sc_loud");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 10, 1'b0));
        configure(1'b1);
        start_run();
        play_scenario(100);
        stop_run();

        smp_gap_permille = 0;
        eq_low_permille  = 0;
        mask_cases("mask_sc", 4'b1011, 4'b1000, 4'b1110, 4'b1101, 200);
    endtask

    // ========================================================================
    // Reset while the clock gates are closed
    // ========================================================================

    task automatic test_idle_reset();
        logic [31:0] status;

        power_up();
        register_burst("register burst after power-up");
        ant_en_registers();
        load_scenario("ofdm64");
        restart_traffic();
        configure(1'b1);
        start_run();
        play_scenario(100);
        stop_run();
        wait_status(STATUS_IDLE, 1'b1, 20, "idle before the reset");
        repeat (200) @(posedge clk_core);

        // reset with every gate closed, then watch eq_ with eq_ready high
        eq_valid_forbidden = 1'b1;
        #($urandom_range(1000) / 1000.0 * core_period_ns);
        pulse_core_reset(CORE_RESET_MIN_NS);
        repeat (3000) @(posedge clk_core);
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b1)
            fail("STATUS.CORE_RESET not set by a core reset while idle");
        if (status[STATUS_IDLE] !== 1'b1)
            fail("STATUS.IDLE clear after a core reset while idle");
        expect_reset_values("after a reset while idle");
        eq_valid_forbidden = 1'b0;
        clear_core_reset_flag();

        // Table and estimates survive the reset, so only the registers are
        // written again.
        counts_restart();
        restart_traffic();
        configure(1'b0);
        start_run();
        play_scenario(100);
        stop_run();

        ant_en_zero(1'b0);
        ant_en_zero(1'b1);
    endtask

    // ========================================================================
    // Resets in mid-traffic
    // ========================================================================

    bit background_active  = 1'b0;
    bit background_running = 1'b0;

    // Register reads in a loop while traffic runs, so that a reset can meet
    // an access in flight.
    task automatic background_reads();
        logic [31:0] data;
        bit          aborted;
        logic [5:0]  addr;
        background_running = 1'b1;
        while (background_active) begin
            case ($urandom_range(2))
                0:       addr = REG_STATUS;
                1:       addr = REG_BLOCKS_OUT;
                default: addr = REG_ID;
            endcase
            cfg_start(1'b0, addr, '0);
            cfg_finish(data, aborted);
            if (!aborted && addr == REG_ID && data !== ID_VALUE && data !== 32'h0)
                fail($sformatf("ID read in mid-traffic returns 0x%08h", data));
            repeat ($urandom_range(6)) begin
                if (!background_active)
                    break;
                @(posedge clk_cfg);
            end
        end
        background_running = 1'b0;
    endtask

    task automatic stop_background();
        background_active = 1'b0;
        wait (!background_running);
    endtask

    // Starts the loaded scenario in the background and returns at a random
    // cycle of its traffic, at a random phase of clk_core.
    task automatic traffic_until_random_point(input int span_cycles);
        int delay_cycles;
        expect_blocks(0, scenario_blocks);
        smp_end   = scenario_total;
        smp_limit = scenario_total;
        background_active = 1'b1;
        fork
            background_reads();
        join_none
        delay_cycles = 50 + $urandom_range(span_cycles);
        note($sformatf("reset after %0d cycles of traffic", delay_cycles));
        repeat (delay_cycles) @(posedge clk_core);
        #($urandom_range(999) / 1000.0 * core_period_ns);
    endtask

    // Traffic restarted at once: estimates and samples are offered from the
    // first cycle after the reset ends, and a register write is issued in
    // the first clk_cfg cycle after it.
    task automatic after_core_reset(input string what, input string next_scenario, input bit ant_en_first = 1'b0);
        logic [31:0] data;
        logic [31:0] status;
        bit          aborted;

        load_scenario(next_scenario);
        restart_traffic();
        smp_end   = scenario_total;
        smp_limit = scenario_total;
        est_start();
        counts_restart();

        wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
        if (ant_en_first) begin
            // ANT_EN and the mask in use are back at 1111 after a write that
            // met the resets
            cfg_start(1'b0, REG_ANT_EN, '0);
            cfg_finish(data, aborted);
            if (aborted)
                fail({what, ": ANT_EN read in the first cycle after the reset was aborted"});
            if (host_req_time - (core_reset_rise > cfg_reset_rise ? core_reset_rise : cfg_reset_rise) > CFG_PERIOD_NS)
                fail({what, ": bench did not issue the ANT_EN read in the first cycle after the reset"});
            if (data !== ANT_EN_RESET)
                fail($sformatf("%s: ANT_EN reads 0x%08h in the first cycle after the reset", what, data));
            mask_settled = 1'b1;
            cfg_write(REG_NOISE_VAR, scenario_noise);
        end else begin
            cfg_start(1'b1, REG_NOISE_VAR, scenario_noise);
            cfg_finish(data, aborted);
            if (aborted)
                fail({what, ": write in the first cycle after the reset was aborted"});
            if (host_req_time - (core_reset_rise > cfg_reset_rise ? core_reset_rise : cfg_reset_rise) > CFG_PERIOD_NS)
                fail({what, ": bench did not issue the access in the first cycle after the reset"});
        end
        expect_register(REG_NOISE_VAR, scenario_noise, {what, ", write in the first cycle after the reset"});

        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b1)
            fail({what, ": STATUS.CORE_RESET not set"});
        expect_register(REG_CTRL,       reset_value[REG_CTRL],      {what, ", CTRL back to its reset value"});
        expect_register(REG_EST_SHIFT,  reset_value[REG_EST_SHIFT], {what, ", EST_SHIFT back to its reset value"});
        expect_register(REG_BLOCKS_IN,  32'h0,                      {what, ", BLOCKS_IN"});
        expect_register(REG_BLOCKS_OUT, 32'h0,                      {what, ", BLOCKS_OUT"});
        clear_core_reset_flag();

        est_wait(100);
        configure(1'b0);
        start_run();
        expect_blocks(0, scenario_blocks);
        blocks_since_reset = scenario_blocks;
        wait_accepted(scenario_total, 200, {what, ", samples after the reset"});
        flush(200, {what, ", traffic after the reset"});
        check_block_counts({what, ", traffic after the reset"});
        stop_run();
    endtask

    // The register host is drained before a core reset, so that the access
    // in the first cycle after it is not delayed; accesses in flight at a
    // core reset are covered by the sweep.
    task automatic core_reset_in_traffic(input bit both, input real cfg_ns);
        stop_background();
        #($urandom_range(999) / 1000.0 * core_period_ns);
        fork
            if (both)
                pulse_both_resets(CORE_RESET_MIN_NS, cfg_ns);
            else
                pulse_core_reset(CORE_RESET_MIN_NS);
        join_none
        #0.001;
        outputs_discard();
    endtask

    task automatic test_core_reset();
        power_up();
        load_scenario("ofdm256");
        restart_traffic();
        configure(1'b1);
        start_run();
        traffic_until_random_point(4000);
        core_reset_in_traffic(1'b0, 0.0);
        after_core_reset("core reset in mid-traffic", "ofdm64");

        // second reset, in single carrier
        load_scenario("sc64");
        restart_traffic();
        configure(1'b1);
        start_run();
        traffic_until_random_point(2500);
        core_reset_in_traffic(1'b0, 0.0);
        after_core_reset("core reset in single carrier", "sc64");
    endtask

    task automatic test_cfg_reset();
        logic [31:0] data;
        bit          aborted;

        power_up();
        load_scenario("ofdm256");
        restart_traffic();
        configure(1'b1);
        start_run();
        blocks_since_reset = scenario_blocks;
        traffic_until_random_point(4000);
        fork
            pulse_cfg_reset(CFG_RESET_MIN_NS);
        join_none

        // The read is issued in the first clk_cfg cycle after the reset.
        #0.001;
        stop_background();
        wait (rst_cfg_n === 1'b1);
        cfg_start(1'b0, REG_CTRL, '0);
        cfg_finish(data, aborted);
        if (aborted)
            fail("read in the first cycle after a register-port reset was aborted");
        if (data !== ctrl_value(1'b1, scenario_mode, scenario_log2n[0], 1'b0))
            fail($sformatf("CTRL reads 0x%08h after a register-port reset, core registers must keep their values", data));
        if (host_req_time - cfg_reset_rise > CFG_PERIOD_NS)
            fail("bench did not issue the access in the first cycle after the register-port reset");
        expect_register(REG_NOISE_VAR, scenario_noise, "NOISE_VAR after a register-port reset");
        expect_register(REG_ANT_EN, ANT_EN_RESET, "ANT_EN after a register-port reset");
        expect_register(REG_EST_SHIFT, scenario_shift & 32'hf, "EST_SHIFT after a register-port reset");
        // The flag's own reset value is 1: after a register-port reset the
        // cfg side cannot know whether the core was reset meanwhile.
        read_status(data);
        if (data[STATUS_CORE_RESET] !== 1'b1)
            fail("STATUS.CORE_RESET clear after a register-port reset");

        // traffic continues undisturbed
        wait_accepted(scenario_total, 200, "samples across a register-port reset");
        flush(200, "traffic across a register-port reset");
        check_block_counts("traffic across a register-port reset");
        stop_run();
    endtask

    task automatic test_both_reset();
        power_up();
        load_scenario("sc64");
        restart_traffic();
        configure(1'b1);
        start_run();
        traffic_until_random_point(3000);
        core_reset_in_traffic(1'b1, CFG_RESET_MIN_NS);
        after_core_reset("both resets in mid-traffic", "ofdm64");

        // both at the core reset's length, OFDM to single carrier, with an
        // ANT_EN write in flight
        load_scenario("ofdm256");
        restart_traffic();
        configure(1'b1);
        start_run();
        traffic_until_random_point(3000);
        stop_background();
        mask_settled = 1'b0;
        cfg_start(1'b1, REG_ANT_EN, 32'h0000_0006);
        wait (host_pending == 1'b0);
        #($urandom_range(60000) / 1000.0);
        core_reset_in_traffic(1'b1, CORE_RESET_MIN_NS);
        after_core_reset("both resets in OFDM with an ANT_EN write", "sc64", 1'b1);
    endtask

    // ========================================================================
    // Resets swept over the cycles of a register transfer
    // ========================================================================

    // Length of one unperturbed access in clk_cfg cycles, from the edge that
    // raises cfg_req to the edge that sees cfg_ack low again.
    task automatic transfer_cycles(output int cycles);
        logic [31:0] data;
        bit          aborted;
        realtime     start;
        cfg_start(1'b1, REG_NOISE_VAR, 32'h1234_5678);
        wait (host_req_count > 0 && host_state != HOST_IDLE);
        start = host_req_time;
        cfg_finish(data, aborted);
        cycles = int'(($realtime - start) / CFG_PERIOD_NS + 0.5) + 1;
    endtask

    // Kinds of access under the reset: 0 write of NOISE_VAR, 1 write of
    // TWD_DATA, 2 read of ID, 3 write of ANT_EN that changes the mask.
    task automatic sweep_core_reset(input int kind, input int offset, input real phase_ns);
        logic [31:0] data;
        logic [31:0] status;
        bit          aborted;
        string       what;

        what = $sformatf("core reset %0.1f ns into clk_cfg cycle %0d of a %s", phase_ns, offset,
                         kind == 0 ? "NOISE_VAR write" : kind == 1 ? "TWD_DATA write" :
                         kind == 2 ? "ID read" : "ANT_EN write");
        case (kind)
            0:       cfg_write(REG_NOISE_VAR, 32'h0bad_0001 + offset);
            1:       cfg_write(REG_TWD_ADDR, 32'd17 + offset);
            2:       cfg_write(REG_NOISE_VAR, 32'h0bad_0002 + offset);
            default: set_mask_idle(4'b1010);
        endcase
        clear_core_reset_flag();

        case (kind)
            0:       cfg_start(1'b1, REG_NOISE_VAR, 32'h600d_0000 + offset);
            1:       cfg_start(1'b1, REG_TWD_DATA, twiddle_words[17 + offset]);
            2:       cfg_start(1'b0, REG_ID, '0);
            default: begin
                mask_settled = 1'b0;
                cfg_start(1'b1, REG_ANT_EN, 32'h0000_0005);
            end
        endcase
        wait (host_pending == 1'b0);
        #(offset * CFG_PERIOD_NS + phase_ns);
        fork
            pulse_core_reset(CORE_RESET_MIN_NS);
        join_none
        #0.001;
        cfg_finish(data, aborted);
        if (aborted)
            fail({what, ": access aborted"});
        if (kind == 2 && data !== ID_VALUE && data !== 32'h0)
            fail($sformatf("%s: read returns 0x%08h, expected the ID or 0", what, data));

        // next access, issued in the first cycle after the reset if the
        // access under test is already complete. ANT_EN and the mask in use
        // are back at 1111, whether the write was performed or not.
        wait (rst_core_n === 1'b1);
        if (kind == 3) begin
            expect_register(REG_ANT_EN, ANT_EN_RESET, {what, ", ANT_EN after the reset"});
            mask_settled = 1'b1;
        end
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b1)
            fail($sformatf("%s: STATUS reads 0x%08h, CORE_RESET not set (reset %0.3f to %0.3f ns, STATUS read requested at %0.3f ns)",
                           what, status, core_reset_fall, core_reset_rise, host_req_time));
        expect_register(REG_NOISE_VAR, reset_value[REG_NOISE_VAR], {what, ", write must have no lasting effect"});
        expect_register(REG_TWD_ADDR,  reset_value[REG_TWD_ADDR],  {what, ", TWD_ADDR back to its reset value"});
        expect_register(REG_CTRL,      reset_value[REG_CTRL],      {what, ", CTRL back to its reset value"});
        cfg_write(REG_EST_SHIFT, 32'h5);
        expect_register(REG_EST_SHIFT, 32'h5, {what, ", access after the reset"});
    endtask

    task automatic test_core_reset_sweep();
        int  length;
        real phase;

        power_up();
        load_twiddles_file();
        transfer_cycles(length);
        note($sformatf("an unperturbed access takes %0d clk_cfg cycles", length));
        for (int kind = 0; kind < 4; kind++)
            for (int offset = 0; offset <= length; offset++)
                for (int p = 0; p < 3; p++) begin
                    // just after an edge, mid-cycle and just before the next edge
                    phase = (p == 0) ? 0.2 : (p == 1) ? 1.0 + $urandom_range(800) / 100.0 : 9.8;
                    sweep_core_reset(kind, offset, phase);
                end

        // A core reset of minimum length, starting anywhere between two
        // clk_cfg edges and with no access, must still reach STATUS.
        for (int p = 0; p < 6; p++) begin
            logic [31:0] status;
            clear_core_reset_flag();
            @(posedge clk_cfg);
            #(0.05 + p * 1.98);
            pulse_core_reset(CORE_RESET_MIN_NS);
            read_status(status);
            if (status[STATUS_CORE_RESET] !== 1'b1)
                fail($sformatf("core reset of minimum length %0.2f ns after a clk_cfg edge not seen by STATUS", 0.05 + p * 1.98));
        end
    endtask

    task automatic sweep_cfg_reset(input int kind, input int offset, input real phase_ns);
        logic [31:0] data;
        logic [31:0] status;
        bit          aborted;
        string       what;
        logic [31:0] old_value;
        logic [31:0] new_value;

        what = $sformatf("register-port reset %0.1f ns into clk_cfg cycle %0d of a %s", phase_ns, offset,
                         kind == 0 ? "NOISE_VAR write" : kind == 1 ? "TWD_DATA write" :
                         kind == 2 ? "ID read" : "ANT_EN write");
        old_value = 32'h0bad_0000 + offset;
        new_value = 32'h600d_0000 + offset;
        case (kind)
            0:       cfg_write(REG_NOISE_VAR, old_value);
            1:       cfg_write(REG_TWD_ADDR, 32'd40 + offset);
            3:       set_mask_idle(4'b0011);
            default: ;
        endcase

        case (kind)
            0:       cfg_start(1'b1, REG_NOISE_VAR, new_value);
            1:       cfg_start(1'b1, REG_TWD_DATA, twiddle_words[40 + offset]);
            2:       cfg_start(1'b0, REG_ID, '0);
            default: begin
                mask_settled = 1'b0;
                cfg_start(1'b1, REG_ANT_EN, 32'h0000_000c);
            end
        endcase
        wait (host_pending == 1'b0);
        #(offset * CFG_PERIOD_NS + phase_ns);
        fork
            pulse_cfg_reset(CFG_RESET_MIN_NS);
        join_none
        #0.001;
        cfg_finish(data, aborted);
        if (!aborted && kind == 2 && data !== ID_VALUE)
            fail($sformatf("%s: completed read returns 0x%08h", what, data));

        // the access is repeated in the first cycle after the reset
        wait (rst_cfg_n === 1'b1);
        case (kind)
            0: begin
                cfg_read(REG_NOISE_VAR, data);
                if (data !== old_value && data !== new_value)
                    fail($sformatf("%s: NOISE_VAR reads 0x%08h, neither 0x%08h nor 0x%08h", what, data, old_value, new_value));
            end
            1: begin
                cfg_read(REG_TWD_ADDR, data);
                if (data !== 32'd40 + offset && data !== 32'd41 + offset)
                    fail($sformatf("%s: TWD_ADDR reads %0d, the write must take effect at most once (%0d or %0d)",
                                   what, data, 40 + offset, 41 + offset));
            end
            2: expect_register(REG_ID, ID_VALUE, {what, ", read after the reset"});
            default: begin
                // The write took effect or not, and the host repeats it
                cfg_read(REG_ANT_EN, data);
                if (data !== 32'h3 && data !== 32'hc)
                    fail($sformatf("%s: ANT_EN reads 0x%08h, neither 0x00000003 nor 0x0000000c", what, data));
                wait_status(STATUS_FLUSHING, 1'b0, 20, {what, ", drain"});
                bench_mask = data[3:0];
                cfg_write(REG_ANT_EN, 32'h0000_000c);
                wait_status(STATUS_FLUSHING, 1'b0, 20, {what, ", drain of the repeated write"});
                expect_register(REG_ANT_EN, 32'h0000_000c, {what, ", repeated write"});
                bench_mask   = 4'b1100;
                mask_settled = 1'b1;
            end
        endcase
        // A register-port reset leaves the flag at its reset value, 1
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b1)
            fail({what, ": STATUS.CORE_RESET clear after a register-port reset"});
        cfg_write(REG_NOISE_VAR, 32'h0000_0100 + offset);
        expect_register(REG_NOISE_VAR, 32'h0000_0100 + offset, {what, ", repeated write"});
    endtask

    // A host outside the register-port reset raises a TWD_DATA write while
    // rst_cfg_n is low and holds it. The port takes no request in reset, so
    // the write is performed exactly once, after the release.
    task automatic request_held_in_cfg_reset(input int entry);
        logic [31:0] data;
        bit          aborted;
        string       what;

        what = "TWD_DATA write held across a register-port reset";
        cfg_write(REG_TWD_ADDR, entry);
        @(posedge clk_cfg);
        #(1.0 + $urandom_range(800) / 100.0);
        host_keeps_req = 1'b1;
        fork
            pulse_cfg_reset(12.0 * CFG_PERIOD_NS);
        join_none
        #0.001;
        cfg_start(1'b1, REG_TWD_DATA, twiddle_words[entry]);
        cfg_finish(data, aborted);
        host_keeps_req = 1'b0;
        if (aborted)
            fail({what, ": access aborted"});
        if (host_ack_time < cfg_reset_rise)
            fail({what, ": acknowledged before the reset ended"});
        expect_register(REG_TWD_ADDR, entry + 1, {what, ", performed once"});
    endtask

    // clk_cfg is asynchronous to clk_core, so the handshake must hold with
    // the core clock slower than clk_cfg too. There the core's acknowledge
    // is often still high when the host starts its next access.
    task automatic register_port_clock_ratios();
        real periods [5] = '{23.7, 14.3, 9.9, 4.7, 2.3};

        foreach (periods[i]) begin
            core_period_ns = periods[i];
            repeat (4) @(posedge clk_core);
            access_min = 1000;
            access_max = 0;
            register_burst($sformatf("register burst, clk_core %0.1f ns", core_period_ns));
            note($sformatf("clk_core %0.1f ns: accesses take %0d to %0d clk_cfg cycles to cfg_ack",
                           core_period_ns, access_min, access_max));
        end
        core_period_ns = core_target_ns;
        repeat (4) @(posedge clk_core);
    endtask

    task automatic test_cfg_reset_sweep();
        int  length;
        real phase;

        power_up();
        load_twiddles_file();
        transfer_cycles(length);
        note($sformatf("an unperturbed access takes %0d clk_cfg cycles", length));
        for (int kind = 0; kind < 4; kind++)
            for (int offset = 0; offset <= length; offset++)
                for (int p = 0; p < 3; p++) begin
                    phase = (p == 0) ? 0.2 : (p == 1) ? 1.0 + $urandom_range(800) / 100.0 : 9.8;
                    sweep_cfg_reset(kind, offset, phase);
                end
        set_mask_idle(4'b1111);
        request_held_in_cfg_reset(60);
        register_port_clock_ratios();
    endtask

    // ========================================================================
    // End of a burst, size increase, output scale
    // ========================================================================

    task automatic test_flush();
        int part;

        power_up();

        // a burst cut short: only the first blocks are sent, then a flush
        load_scenario("ofdm256");
        restart_traffic();
        configure(1'b1);
        start_run();
        part = 3;
        expect_blocks(0, part);
        blocks_since_reset += part;
        smp_end   = scenario_offset[part];
        smp_limit = scenario_offset[part];
        wait_accepted(scenario_offset[part], 100, "short burst");
        repeat (3000) @(posedge clk_core);
        note($sformatf("%0d of %0d blocks left before the flush", blocks_out, part));
        flush(100, "flush after a short burst");
        check_block_counts("flush after a short burst");
        wait_status(STATUS_IDLE, 1'b1, 20, "idle after the flush");

        // the same size again after the flush, then a smaller one
        restart_traffic();
        play_scenario(100);
        stop_run();
        // LOG2N below 6 acts as 6
        load_scenario("ofdm64");
        restart_traffic();
        configure(1'b1);
        cfg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 3, 1'b0));
        play_scenario(100);
        stop_run();
        wait_status(STATUS_IDLE, 1'b1, 20, "idle at the end");

        sc_masked_drains();

        // A fork gives these cases a coroutine of their own, which keeps the
        // bench's compile time down.
        fork
            drain_cases();
        join
    endtask

    // ========================================================================
    // Output binary point
    // ========================================================================

    // Blocks 0 and 1 of the scenario carry the same symbols in every flagged
    // bin, and block 1 takes more shifts because of its other bins. With one
    // binary point at every block exponent the flagged outputs agree, so their
    // projection ratio is 1; a scale that followed the block exponent would
    // give a power of two.
    logic [3:0] same_flags [0:1023];

    task automatic test_binary_point();
        int size;
        real correlation;
        real power;
        real ratio;
        logic signed [15:0] i0, q0, i1, q1;

        power_up();
        load_scenario("bpoint");
        $readmemh({CASES, "sys_bpoint.same.hex"}, same_flags);
        size = 1 << scenario_log2n[0];
        if (scenario_blocks < 2 || scenario_log2n[1] != scenario_log2n[0]) begin
            fail("scenario bpoint must start with two blocks of one size");
            finish_run();
        end
        correlation = 0.0;
        power = 0.0;
        for (int i = 0; i < size; i++)
            if (same_flags[i] == 4'd1) begin
                i0 = eq_lines[i][15:0];
                q0 = eq_lines[i][31:16];
                i1 = eq_lines[size + i][15:0];
                q1 = eq_lines[size + i][31:16];
                correlation += $itor(i0) * $itor(i1) + $itor(q0) * $itor(q1);
                power += $itor(i0) * $itor(i0) + $itor(q0) * $itor(q0);
            end
        ratio = (power > 0.0) ? correlation / power : 0.0;
        if (ratio < 0.98 || ratio > 1.02)
            fail($sformatf("scenario bpoint: flagged bins of block 1 are %f times those of block 0", ratio));
        else
            $display("INFO binary point: flagged bins of block 1 are %f times those of block 0", ratio);
        restart_traffic();
        configure(1'b1);
        start_run();
        play_scenario(200);
        stop_run();
    endtask

    // ========================================================================
    // Antenna enable
    // ========================================================================

    // Expected values of the loaded scenario under a mask. A single-carrier
    // file also names the block at which the split restarted (phase).
    function automatic string mask_suffix(input logic [3:0] mask, input int phase);
        if (mask == 4'b1111 && phase == 0)
            return "";
        if (scenario_mode)
            return $sformatf("%04b_%0d", mask, phase);
        return $sformatf("%04b", mask);
    endfunction

    task automatic load_expected(input logic [3:0] mask, input int phase);
        string path;
        bit    ok;
        path = {CASES, "sys_", scenario_name, ".eq", mask_suffix(mask, phase), ".hex"};
        read_vectors(path, ok);
        if (!ok)
            finish_run();
        $readmemh(path, eq_lines);
        expected_scenario = $sformatf("%s ANT_EN %04b", scenario_name, mask);
    endtask

    // With no block inside, the drain of a changed mask ends within a few
    // cycles. The sources follow the mask at once.
    task automatic set_mask_idle(input logic [3:0] mask);
        mask_settled = 1'b0;
        cfg_write(REG_ANT_EN, {28'd0, mask});
        wait_status(STATUS_FLUSHING, 1'b0, 20, "drain of an ANT_EN write with no block inside");
        expect_register(REG_ANT_EN, {28'd0, mask}, "ANT_EN readback");
        bench_mask   = mask;
        smp_silent   = ~mask;
        mask_settled = 1'b1;
    endtask

    // One whole scenario under a mask applied before RUN is set. The masked
    // antennas' sources stay silent, and their lanes keep driving known data.
    task automatic play_masked(input logic [3:0] mask, input int timeout_us);
        restart_traffic();
        set_mask_idle(mask);
        load_expected(mask, 0);
        start_run();
        play_scenario(timeout_us);
        stop_run();
    endtask

    // ------------------------------------------------------------------------
    // Change in mid-traffic
    // ------------------------------------------------------------------------

    // A source about to be masked stops at a block boundary and goes on only
    // into a block that has started, so that no word is left on offer when
    // its antenna is masked. A block has started once a port has accepted
    // its third sample.
    logic [3:0]   smp_stopping = 4'b0000;
    int           stop_block [4];

    function automatic bit block_started(input int b);
        for (int a = 0; a < 4; a++)
            if (bench_mask[a] && smp_line(a) >= scenario_offset[b] + 3)
                return 1'b1;
        return 1'b0;
    endfunction

    always @(posedge clk_core) begin
        for (int a = 0; a < 4; a++)
            if (smp_stopping[a]) begin
                while (stop_block[a] < scenario_blocks && block_started(stop_block[a]))
                    stop_block[a]++;
                smp_cap[a] = (stop_block[a] < scenario_blocks) ? scenario_offset[stop_block[a]] : scenario_total;
            end
    end

    function automatic int block_of_line(input int line);
        int b;
        b = 0;
        while (b + 1 < scenario_blocks && scenario_offset[b + 1] <= line)
            b++;
        return b;
    endfunction

    // The drain end D is seen at the ports: smp_ready of an antenna that the
    // change enables rises in D+1, and that of one it masks falls in D+1.
    // A leaving source has stopped at the end of a completed block, so its
    // register is empty when the drain ends, and its last fall is the one.
    logic [3:0]   mask_next  = 4'b1111;
    logic [3:0]   ready_last = 4'b0000;
    bit           mask_watch = 1'b0;
    longint       mask_edge [4];

    always @(posedge clk_core) begin
        if (mask_watch)
            for (int a = 0; a < 4; a++)
                if (bench_mask[a] != mask_next[a] && smp_ready[a] === mask_next[a]
                    && ready_last[a] !== mask_next[a])
                    mask_edge[a] = longint'(core_cycle);
        ready_last = smp_ready;
    end

    int           change_count = 0;
    longint       change_drain_end [4];
    int           change_block     [4];
    longint       change_valid_low [4];
    longint       change_valid_high[4];
    string        change_what      [4];

    function automatic int lowest_line();
        int lowest;
        lowest = MAX_LINES;
        for (int a = 0; a < 4; a++)
            if (bench_mask[a] && smp_line(a) < lowest)
                lowest = smp_line(a);
        return lowest;
    endfunction

    // A leaving source may stop only at the end of a block that has started,
    // because a word already on offer cannot be withdrawn.
    function automatic bit inside_started_block(input int a);
        int b;
        b = block_of_line(smp_line(a));
        return smp_line(a) >= scenario_offset[b] + 3 && smp_line(a) + 1 < scenario_offset[b] + (1 << scenario_log2n[b]);
    endfunction

    // Changes ANT_EN once the slowest enabled source has reached the given
    // line, at a random point after it. Blocks completed by the drain keep
    // the old mask, and every later block takes the new one, with the
    // single-carrier split restarted at the first of them. base is
    // BLOCKS_IN at the start of the scenario. Returns that first block.
    task automatic change_mask(input logic [3:0] mask, input int base, input int from_line, output int k);
        logic [3:0]  old_mask;
        logic [3:0]  leaving;
        logic [3:0]  joining;
        logic [31:0] count;
        bit          ready;
        string       what;

        old_mask = bench_mask;
        leaving  = old_mask & ~mask;
        joining  = mask & ~old_mask;
        what     = $sformatf("ANT_EN %04b to %04b", old_mask, mask);
        while (lowest_line() < from_line)
            @(posedge clk_core);
        repeat ($urandom_range(1 << scenario_log2n[0])) @(posedge clk_core);
        do begin
            ready = 1'b1;
            for (int a = 0; a < 4; a++)
                if (leaving[a] && !inside_started_block(a))
                    ready = 1'b0;
            if (!ready)
                @(posedge clk_core);
        end while (!ready);
        for (int a = 0; a < 4; a++)
            if (leaving[a]) begin
                stop_block[a] = block_of_line(smp_line(a)) + 1;
                smp_cap[a]    = scenario_offset[stop_block[a]];
            end
        smp_stopping = leaving;
        repeat ($urandom_range(1 << scenario_log2n[0])) @(posedge clk_core);
        #($urandom_range(999) / 1000.0 * core_period_ns);

        for (int a = 0; a < 4; a++)
            mask_edge[a] = -1;
        mask_next    = mask;
        mask_settled = 1'b0;
        mask_watch   = 1'b1;
        cfg_write(REG_ANT_EN, {28'd0, mask});

        // The drain has begun by the acknowledge, so no further block starts
        // under the old mask and the leaving sources keep their caps.
        smp_stopping = 4'b0000;
        expect_register(REG_ANT_EN, {28'd0, mask}, {what, ", ANT_EN read during the drain"});
        wait_status(STATUS_FLUSHING, 1'b0, 50, {what, ", drain"});
        cfg_read(REG_BLOCKS_IN, count);
        k = int'(count) - base;
        mask_watch = 1'b0;
        note($sformatf("%s: %0d blocks completed under the old mask", what, k));
        if (k < 1 || k >= scenario_blocks)
            fail($sformatf("%s: the change took effect after %0d of %0d blocks, not in mid-traffic", what, k, scenario_blocks));

        // Requeue the blocks from k under the new mask
        while (expected.size() > 0 && int'(expected[$].block) >= k)
            void'(expected.pop_back());
        load_expected(mask, scenario_mode ? k % 4 : 0);
        expect_blocks(k, scenario_blocks - k);

        // Sources of enabled antennas join at block k
        for (int a = 0; a < 4; a++)
            if (joining[a])
                smp_skip[a] = scenario_offset[k] - smp_accepted[a];
        smp_silent   = ~mask;
        for (int a = 0; a < 4; a++)
            smp_cap[a] = MAX_LINES;
        bench_mask   = mask;
        mask_settled = 1'b1;

        // Every changed antenna must agree on D
        change_drain_end[change_count] = -1;
        for (int a = 0; a < 4; a++)
            if (joining[a] || leaving[a]) begin
                if (mask_edge[a] < 0)
                    fail($sformatf("%s: smp_ready of antenna %0d did not follow the mask", what, a));
                else if (change_drain_end[change_count] >= 0 && mask_edge[a] - 1 != change_drain_end[change_count])
                    fail($sformatf("%s: smp_ready of the changed antennas moved in different cycles", what));
                else
                    change_drain_end[change_count] = mask_edge[a] - 1;
            end
        change_block[change_count] = k;
        change_what[change_count]  = what;

        // WEIGHTS_VALID is set between the request of the last STATUS read
        // that shows it clear and the acknowledge of the first that shows it
        begin
            logic [31:0] status;
            realtime     limit;
            change_valid_low[change_count]  = -1;
            change_valid_high[change_count] = -1;
            limit = $realtime + 50000.0;
            forever begin
                read_status(status);
                if (status[STATUS_WEIGHTS_VALID]) begin
                    change_valid_high[change_count] = host_ack_cycle;
                    break;
                end
                change_valid_low[change_count] = host_req_cycle;
                if ($realtime > limit) begin
                    fail({what, ": WEIGHTS_VALID not set again within 50 us"});
                    break;
                end
            end
        end
        change_count++;
    endtask

    // WEIGHTS_VALID is set 8N + 59 to 8N + 66 cycles after the drain end
    // with the unit sweeping (Interface Specification, section 9.5). A
    // weighted OFDM slot starts in that cycle and its first value leaves 13
    // cycles later: seq_start register, first bin at t+8 of the partition,
    // channel register, two combiner stages and the output register.
    localparam int FIRST_VALUE_CYCLES = 13;

    task automatic report_outages();
        longint outage;
        longint low;
        longint high;
        longint limit;
        int     size;
        for (int i = 0; i < change_count; i++) begin
            size  = 1 << scenario_log2n[change_block[i]];
            limit = 8 * size + 66;
            if (block_first[change_block[i]] < 0) begin
                fail($sformatf("%s: the first block under the new mask never left", change_what[i]));
            end else if (change_drain_end[i] < 0) begin
                fail($sformatf("%s: drain end not seen at the ports, so the outage cannot be measured", change_what[i]));
            end else begin
                low    = change_valid_low[i] - change_drain_end[i];
                high   = change_valid_high[i] - change_drain_end[i];
                outage = block_first[change_block[i]] - change_drain_end[i];
                if (!scenario_mode)
                    $display("FIGURE mask_outage_n%0d_cycles %0d", size, outage - FIRST_VALUE_CYCLES);
                $display("INFO outage %s at N = %0d: WEIGHTS_VALID read set %0d to %0d cycles after the drain end, first output of the new mask %0d cycles after it, limit %0d",
                         change_what[i], size, low, high, outage, limit);
                if (low > limit)
                    fail($sformatf("%s: WEIGHTS_VALID still clear %0d cycles after the drain end, the limit is %0d",
                                   change_what[i], low, limit));
                if (!scenario_mode && (outage - FIRST_VALUE_CYCLES > limit || outage - FIRST_VALUE_CYCLES < limit - 7))
                    fail($sformatf("%s: first weighted slot %0d cycles after the drain end, expected %0d to %0d",
                                   change_what[i], outage - FIRST_VALUE_CYCLES, limit - 7, limit));
            end
        end
        change_count = 0;
    endtask

    // Feeds the loaded scenario from mask 1111 and changes the mask twice,
    // each time at least after blocks after[i] past the last change.
    task automatic play_with_changes(input logic [3:0] first_change, input logic [3:0] second_change,
                                     input int after, input int timeout_us);
        int          base;
        int          k;
        logic [31:0] count;

        restart_traffic();
        set_mask_idle(4'b1111);
        load_expected(4'b1111, 0);
        cfg_read(REG_BLOCKS_IN, count);
        base = int'(count);
        for (int b = 0; b < MAX_BLOCKS; b++)
            block_first[b] = -1;
        start_run();
        expect_blocks(0, scenario_blocks);
        blocks_since_reset += scenario_blocks;
        smp_end   = scenario_total;
        smp_limit = scenario_total;
        change_mask(first_change, base, scenario_offset[after], k);
        change_mask(second_change, base, scenario_offset[k + after < scenario_blocks ? k + after : scenario_blocks - 1], k);
        wait_accepted(scenario_total, timeout_us, "all samples around the mask changes");
        flush(timeout_us, {"scenario ", scenario_name, " with mask changes"});
        check_block_counts({"scenario ", scenario_name, " with mask changes"});
        report_outages();
        stop_run();
    endtask

    // ------------------------------------------------------------------------
    // Cases of the runs
    // ------------------------------------------------------------------------

    // One antenna masked with its source silent, then three, then mask
    // changes in mid-burst: 1111 to 1011, which masks antenna 2, and 1011
    // to 1101, which enables it again and masks antenna 1.
    task automatic mask_cases(input string name, input logic [3:0] one_masked, input logic [3:0] three_masked,
                              input logic [3:0] first_change, input logic [3:0] second_change,
                              input int timeout_us);
        load_scenario(name);
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, scenario_mode, scenario_log2n[0], 1'b0));
        configure(1'b1);
        play_masked(one_masked, timeout_us);
        play_masked(three_masked, timeout_us);

        play_with_changes(first_change, second_change, 1, timeout_us);
        set_mask_idle(4'b1111);
    endtask

    // A write of the value in use during a drain: the weights stay valid and
    // the blocks after the drain keep the mask.
    task automatic mask_written_back(input int timeout_us);
        logic [31:0] status;
        logic [31:0] count;
        int          base;

        load_scenario("mask_ofdm");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 8, 1'b0));
        configure(1'b0);
        set_mask_idle(4'b1011);
        load_expected(4'b1011, 0);
        start_run();
        play_with_written_back(timeout_us);
    endtask

    task automatic play_with_written_back(input int timeout_us);
        logic [31:0] status;
        expect_blocks(0, scenario_blocks);
        blocks_since_reset += scenario_blocks;
        smp_end   = scenario_total;
        smp_limit = scenario_total;
        while (first_cycle.size() < 2)
            @(posedge clk_core);
        mask_settled = 1'b0;
        cfg_write(REG_ANT_EN, 32'h0000_0006);
        cfg_write(REG_ANT_EN, 32'h0000_000b);
        read_status(status);
        if (status[STATUS_FLUSHING] !== 1'b1)
            fail("ANT_EN written back during its drain: the drain ended before the second write, the case did not run");
        wait_status(STATUS_FLUSHING, 1'b0, 50, "drain with ANT_EN written back");
        read_status(status);
        if (status[STATUS_WEIGHTS_VALID] !== 1'b1)
            fail("ANT_EN written back to the mask in use during the drain: WEIGHTS_VALID cleared");
        mask_settled = 1'b1;
        wait_accepted(scenario_total, timeout_us, "samples around ANT_EN written back");
        flush(timeout_us, "ANT_EN written back during a drain");
        check_block_counts("ANT_EN written back during a drain");
        stop_run();
        set_mask_idle(4'b1111);
    endtask

    // Readback, ignored bits, and a write of the value held
    task automatic ant_en_registers();
        logic [31:0] status;
        logic [3:0]  values [5] = '{4'h0, 4'h5, 4'ha, 4'h3, 4'hf};

        foreach (values[i]) begin
            mask_settled = 1'b0;
            cfg_write(REG_ANT_EN, {28'hfff_fffa, values[i]});
            wait_status(STATUS_FLUSHING, 1'b0, 20, "ANT_EN write with no block inside");
            expect_register(REG_ANT_EN, {28'd0, values[i]}, "ANT_EN with bits 31:4 set in the write");
            bench_mask   = values[i];
            mask_settled = 1'b1;
            repeat (20) @(posedge clk_core);
        end
        expect_register(REG_ID, ID_VALUE, "ID after ANT_EN writes");

        // With RUN set and the weights valid, a write of the value held
        // changes nothing, and a change clears WEIGHTS_VALID
        cfg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 6, 1'b0));
        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 20, "weights with RUN set");
        cfg_write(REG_ANT_EN, 32'h0000_000f);
        read_status(status);
        if (status[STATUS_WEIGHTS_VALID] !== 1'b1 || status[STATUS_FLUSHING] !== 1'b0)
            fail($sformatf("ANT_EN write of the value held: STATUS 0x%08h, nothing may change", status));
        set_mask_idle(4'b1110);
        read_status(status);
        if (status[STATUS_WEIGHTS_VALID] !== 1'b0)
            fail($sformatf("ANT_EN change with RUN set: STATUS 0x%08h, WEIGHTS_VALID must be clear", status));
        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 20, "weights after an ANT_EN change");
        set_mask_idle(4'b1111);
        stop_run_at(6);
    endtask

    task automatic stop_run_at(input int log2n);
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, log2n, 1'b0));
        wait_status(STATUS_FLUSHING, 1'b0, 20, "RUN cleared");
    endtask

    // ANT_EN = 0 in both modes: every fill is padded, no sample is taken and
    // blocks leave at the schedule's rate with every value zero
    task automatic ant_en_zero(input bit mode);
        logic [31:0] count_in;
        logic [31:0] count_out;
        int          slot;
        int          base;
        string       what;

        what = mode ? "ANT_EN 0000, single carrier" : "ANT_EN 0000, OFDM";
        load_scenario(mode ? "mask_sc" : "mask_ofdm");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, mode, 8, 1'b0));
        configure(1'b1);
        set_mask_idle(4'b0000);
        cfg_read(REG_BLOCKS_OUT, count_out);
        base       = int'(count_out);
        blocks_out = 0;
        zero_size  = 256;
        zero_index = 0;
        zero_mode  = 1'b1;
        smp_end    = scenario_total;
        smp_limit  = scenario_total;
        start_run();
        while (first_cycle.size() < 9)
            @(posedge clk_core);
        stop_run();
        wait_status(STATUS_FLUSHING, 1'b0, 50, {what, ", drain"});
        wait_status(STATUS_IDLE, 1'b1, 20, {what, ", idle"});
        cfg_read(REG_BLOCKS_IN, count_in);
        cfg_read(REG_BLOCKS_OUT, count_out);
        if (int'(count_out) - base != blocks_out || count_in !== count_out)
            fail($sformatf("%s: BLOCKS_IN %0d, BLOCKS_OUT %0d, %0d blocks seen on eq_", what, count_in,
                           int'(count_out) - base, blocks_out));
        if (zero_index != 0)
            fail($sformatf("%s: a block ended after %0d values", what, zero_index));

        // OFDM blocks follow at T(256) = 300 cycles, single-carrier blocks
        // at 4 per five slots over a round
        slot = mode ? 4 * 375 : 300;
        if (mode ? first_cycle[8] - first_cycle[4] != slot : first_cycle[8] - first_cycle[7] != slot)
            fail($sformatf("%s: blocks left %0d cycles apart over %0d blocks, the schedule gives %0d", what,
                           mode ? first_cycle[8] - first_cycle[4] : first_cycle[8] - first_cycle[7],
                           mode ? 4 : 1, slot));
        note($sformatf("%s: %0d zero blocks, cycles between first outputs:%s", what, blocks_out, block_spacing()));
        zero_mode = 1'b0;
        blocks_since_reset += blocks_out;
        blocks_out = blocks_since_reset;
        outputs_discard();
        set_mask_idle(4'b1111);
    endtask

    // ------------------------------------------------------------------------
    // Drains of single-carrier blocks with padded first fills
    // ------------------------------------------------------------------------

    // Partitions that fill block b in its first slot. The rest fill it in
    // the next slot.
    function automatic logic [3:0] sc_first_fills(input int b);
        case (b % 4)
            0:       return 4'b1110;
            1:       return 4'b1100;
            2:       return 4'b1100;
            default: return 4'b1000;
        endcase
    endfunction

    function automatic int slot_cycles(input int log2n);
        case (log2n)
            6:       return 81;
            7:       return 172;
            8:       return 300;
            9:       return 695;
            default: return 1335;
        endcase
    endfunction

    // Line of every enabled source at the request of the last STATUS read
    logic [31:0]  poll_status;
    int           poll_lines [4];

    task automatic poll_read_status();
        bit aborted;
        cfg_start(1'b0, REG_STATUS, '0);
        wait (host_state == HOST_REQUEST);
        for (int a = 0; a < 4; a++)
            poll_lines[a] = smp_line(a);
        cfg_finish(poll_status, aborted);
        if (aborted)
            fail("STATUS read aborted");
    endtask

    // A flush with no source waiting ends within five slots: the slot in
    // progress and the four that the last filled block needs up to its
    // output. A weighted readout also waits for WEIGHTS_VALID, so the slots
    // count from the later of the flush and WEIGHTS_VALID. Both ends of the
    // measured span lie inside the true one: the write's acknowledge or that
    // of the first STATUS read showing WEIGHTS_VALID, and the request of the
    // last read still showing FLUSHING.
    int           drain_lines [4];

    task automatic bounded_flush(input string what);
        logic [31:0] status;
        longint      written;
        longint      weights_seen;
        longint      still_set;
        int          bound;
        realtime     limit;
        string       after;

        after = "the flush";
        bound = 5 * slot_cycles(scenario_log2n[scenario_blocks-1]);
        read_status(status);
        weights_seen = status[STATUS_WEIGHTS_VALID] ? 0 : -1;
        cfg_write(REG_CTRL, ctrl_value(1'b1, scenario_mode, scenario_log2n[scenario_blocks-1], 1'b1));
        written   = host_ack_cycle;
        still_set = written;
        for (int a = 0; a < 4; a++)
            drain_lines[a] = -1;
        limit = $realtime + 50000.0;
        forever begin
            poll_read_status();
            if (weights_seen < 0 && poll_status[STATUS_WEIGHTS_VALID])
                weights_seen = host_ack_cycle;
            if (!poll_status[STATUS_FLUSHING])
                break;
            still_set = host_req_cycle;
            drain_lines = poll_lines;
            if ($realtime > limit) begin
                fail($sformatf("%s: STATUS.FLUSHING still set 50 us after the flush", what));
                report_status(what);
                return;
            end
        end
        if (weights_seen > written) begin
            written = weights_seen;
            after   = "the flush and WEIGHTS_VALID";
        end
        if (still_set - written > bound)
            fail($sformatf("%s: STATUS.FLUSHING still set %0d cycles after %s, the bound is %0d",
                           what, still_set - written, after, bound));
        note($sformatf("%s: FLUSHING read set up to %0d cycles after %s, bound %0d", what,
                       still_set - written, after, bound));
    endtask

    // A burst of whole blocks in single carrier, then a flush after the
    // given number of cycles. Under these masks the padding alone completes
    // the first fills of the next block, which then waits at its second
    // fills for a source that has finished. The drain must drop that block
    // and end, and every block of the burst must leave once.
    task automatic sc_masked_burst_end(input logic [3:0] mask, input int part, input int delay);
        string what;

        what = $sformatf("ANT_EN %04b, flush %0d cycles after a single-carrier burst of %0d blocks",
                         mask, delay, part);
        if ((sc_first_fills(part) & mask) != 4'b0000)
            fail($sformatf("%s: block %0d has an enabled first fill, the case does not apply", what, part));
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8, 1'b0));
        set_mask_idle(mask);
        load_expected(mask, 0);
        start_run();
        expect_blocks(0, part);
        blocks_since_reset += part;
        smp_end   = scenario_offset[part];
        smp_limit = scenario_offset[part];
        wait_accepted(scenario_offset[part], 100, what);
        repeat (delay) @(posedge clk_core);
        bounded_flush(what);
        wait_outputs(20, what);
        check_block_counts(what);
        stop_sc_run();
    endtask

    // The enabled sources pause at the start of block part and go on again
    // a given number of cycles after the flush request, so that the drain
    // meets the block at its second fills either before or after its first
    // sample. A block dropped before it leaves its samples at the source,
    // which may pass only the two of the west-edge register while the drain
    // runs. They open the first block after the drain, where the split
    // restarts. A block that
    // took its sample is completed from the source.
    task automatic sc_flush_in_traffic(input logic [3:0] mask, input int part, input int resume);
        string       what;
        logic [31:0] count;
        int          last;
        int          k;

        what = $sformatf("ANT_EN %04b, flush at block %0d with sources resuming %0d cycles after the request",
                         mask, part, resume);
        last = part + 3;
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8, 1'b0));
        set_mask_idle(mask);
        load_expected(mask, 0);
        cfg_read(REG_BLOCKS_IN, count);
        k = int'(count);
        start_run();
        expect_blocks(0, last);
        blocks_since_reset += last;
        smp_end   = scenario_offset[last];
        smp_limit = scenario_offset[last];
        for (int a = 0; a < 4; a++)
            smp_cap[a] = scenario_offset[part];
        wait_accepted(scenario_offset[part], 100, what);
        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 20, what);
        repeat (4 * slot_cycles(8)) @(posedge clk_core);

        fork
            bounded_flush(what);
            begin
                wait (host_state == HOST_REQUEST && host_op_we && host_op_addr == REG_CTRL);
                repeat (resume) @(posedge clk_core);
                for (int a = 0; a < 4; a++)
                    smp_cap[a] = MAX_LINES;
            end
        join
        cfg_read(REG_BLOCKS_IN, count);
        k = int'(count) - k;
        if (k == part) begin
            for (int a = 0; a < 4; a++)
                if (mask[a] && drain_lines[a] > scenario_offset[part] + 2)
                    fail($sformatf("%s: block %0d was dropped, yet antenna %0d took %0d of its samples during the drain",
                                   what, part, a, drain_lines[a] - scenario_offset[part]));
            note($sformatf("%s: block %0d dropped, its samples open the next run", what, part));
        end else if (k == part + 1) begin
            note($sformatf("%s: block %0d completed by the drain", what, part));
        end else begin
            fail($sformatf("%s: %0d blocks counted after the drain, %0d or %0d expected", what, k, part, part + 1));
        end

        while (expected.size() > 0 && int'(expected[$].block) >= k)
            void'(expected.pop_back());
        load_expected(mask, k % 4);
        expect_blocks(k, last - k);
        wait_accepted(scenario_offset[last], 100, what);
        flush(100, what);
        check_block_counts(what);
        stop_sc_run();
    endtask

    task automatic stop_sc_run();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8, 1'b0));
        wait_status(STATUS_FLUSHING, 1'b0, 20, "RUN cleared");
    endtask

    task automatic sc_masked_drains();
        load_scenario("mask_sc");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8, 1'b0));
        configure(1'b1);

        // flush once the engine waits at the next block's second fills
        sc_masked_burst_end(4'b0111, 3, 3000);
        sc_masked_burst_end(4'b0011, 1, 3000);
        sc_masked_burst_end(4'b0011, 2, 3000);
        sc_masked_burst_end(4'b0011, 3, 3000);
        sc_masked_burst_end(4'b0001, 1, 3000);
        sc_masked_burst_end(4'b0001, 2, 3000);
        sc_masked_burst_end(4'b0001, 3, 3000);
        sc_masked_burst_end(4'b0001, 4, 3000);
        sc_masked_burst_end(4'b0010, 1, 3000);
        sc_masked_burst_end(4'b0010, 2, 3000);
        sc_masked_burst_end(4'b0010, 3, 3000);
        sc_masked_burst_end(4'b0100, 3, 3000);

        // flush while the padded first fills may still run
        sc_masked_burst_end(4'b0111, 3, $urandom_range(600));
        sc_masked_burst_end(4'b0011, 2, $urandom_range(600));
        sc_masked_burst_end(4'b0001, 4, $urandom_range(600));
        sc_masked_burst_end(4'b0010, 1, $urandom_range(600));

        set_mask_idle(4'b1111);
    endtask

    // Flushes that meet sources still delivering, swept over the cycle in
    // which the sources go on
    task automatic sc_flush_sweep();
        load_scenario("mask_sc");
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8, 1'b0));
        configure(1'b1);
        for (int resume = 8; resume < 24; resume++)
            sc_flush_in_traffic(4'b0111, 3, resume);
        for (int resume = 8; resume < 24; resume += 3)
            sc_flush_in_traffic(4'b0001, 4, resume);
        for (int resume = 9; resume < 24; resume += 3)
            sc_flush_in_traffic(4'b0011, 1, resume);
        set_mask_idle(4'b1111);
    endtask

    // ========================================================================
    // Drains met by a second write
    // ========================================================================

    // A drain lasts until every block that had started when it began has
    // left on eq_, so while drain_watch is set no further block may start
    // before then. A block has started once a port has accepted its third
    // sample, because the west-edge register holds two.
    bit           drain_watch    = 1'b0;
    int           drain_blocks   = 0;
    int           drain_out_base = 0;
    string        drain_what     = "";

    function automatic int started_blocks();
        int b;
        b = 0;
        while (b < scenario_blocks && block_started(b))
            b++;
        return b;
    endfunction

    always @(posedge clk_core) begin
        if (drain_watch) begin
            if (blocks_out - drain_out_base >= drain_blocks) begin
                drain_watch = 1'b0;
            end else if (started_blocks() > drain_blocks) begin
                fail($sformatf("%s: block %0d started during the drain with %0d earlier block(s) still inside",
                               drain_what, drain_blocks, drain_blocks - (blocks_out - drain_out_base)));
                drain_watch = 1'b0;
            end
        end
    end

    task automatic wait_block_started(input int b, input int timeout_us, input string what);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (!block_started(b)) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail($sformatf("%s: block %0d never started", what, b));
                break;
            end
        end
    endtask

    // Steady traffic, a CTRL write that starts a drain once block first has
    // started and delay cycles have passed, and a write that restores CTRL
    // gap cycles after the first request. The drain must still run until
    // every block inside has left, and a single-carrier run then restarts
    // its split at the first block after it.
    task automatic drain_withdrawn(input string name, input logic [31:0] away, input int first,
                                   input int delay, input int gap);
        logic [31:0] run_value;
        logic [31:0] status;
        logic [31:0] count;
        longint      begun;
        int          base;
        int          k;
        string       what;

        load_scenario(name);
        run_value = ctrl_value(1'b1, scenario_mode, scenario_log2n[0], 1'b0);
        what      = $sformatf("%s, CTRL 0x%03h then 0x%03h within one drain", name, away, run_value);
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, scenario_mode, scenario_log2n[0], 1'b0));
        configure(1'b1);
        start_run();
        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 20, what);
        cfg_read(REG_BLOCKS_IN, count);
        base = int'(count);
        expect_blocks(0, scenario_blocks);
        blocks_since_reset += scenario_blocks;
        drain_out_base = blocks_out;
        smp_end   = scenario_total;
        smp_limit = scenario_total;

        // drain begun, then withdrawn
        wait_block_started(first, 20, what);
        repeat (delay) @(posedge clk_core);
        begun = longint'(core_cycle);
        cfg_write(REG_CTRL, away);
        drain_blocks = started_blocks();
        drain_what   = what;
        drain_watch  = 1'b1;
        while (longint'(core_cycle) < begun + gap)
            @(posedge clk_core);
        cfg_write(REG_CTRL, run_value);
        read_status(status);
        if (blocks_out - drain_out_base >= drain_blocks)
            fail($sformatf("%s: every block had left before CTRL was restored, the case did not run", what));
        else if (status[STATUS_FLUSHING] !== 1'b1)
            fail($sformatf("%s: STATUS 0x%08h with %0d started block(s) still inside, FLUSHING must stay set until they have left",
                           what, status, drain_blocks - (blocks_out - drain_out_base)));

        // Read while the drain still holds every new block, since a block
        // that starts at its end can be counted within one access.
        cfg_read(REG_BLOCKS_IN, count);
        k = int'(count) - base;
        if (k != drain_blocks)
            fail($sformatf("%s: BLOCKS_IN counts %0d blocks during the drain, %0d had started", what, k, drain_blocks));

        // blocks after the drain
        wait_status(STATUS_FLUSHING, 1'b0, 50, {what, ", drain"});
        while (expected.size() > 0 && int'(expected[$].block) >= k)
            void'(expected.pop_back());
        load_expected(4'b1111, scenario_mode ? k % 4 : 0);
        expect_blocks(k, scenario_blocks - k);
        wait_accepted(scenario_total, 100, what);
        flush(100, what);
        check_block_counts(what);
        drain_watch = 1'b0;
        stop_run();
    endtask

    // ANT_EN 0000 in steady OFDM traffic, then 1111 while the padded blocks
    // wait for the sweep that the first change restarted, then RUN cleared.
    // A completed fill, padded or not, has been counted, so every padded
    // block must leave as a zero block.
    task automatic padded_blocks_in_drain();
        logic [31:0] status;
        logic [31:0] count;
        logic [31:0] count_out;
        expect_t     item;
        int          base;
        int          k;
        int          padded;
        int          size;
        realtime     limit;
        string       what;

        what = "ofdm64, ANT_EN 0000 then 1111 while padded blocks wait for the sweep";
        load_scenario("ofdm64");
        size = 1 << scenario_log2n[0];
        restart_traffic();
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 6, 1'b0));
        configure(1'b1);
        start_run();
        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 20, what);
        cfg_read(REG_BLOCKS_IN, count);
        base = int'(count);
        expect_blocks(0, scenario_blocks);
        smp_end   = scenario_total;
        smp_limit = scenario_total;

        // The sources stop at the end of block 1, so that no sample of block
        // 2 waits in a west-edge register when the mask is applied. The write
        // is made halfway through the fill of block 1, before it closes.
        for (int a = 0; a < 4; a++)
            smp_cap[a] = scenario_offset[2];
        limit = $realtime + 20000.0;
        while (lowest_line() < scenario_offset[1] + size / 2 && $realtime < limit)
            @(posedge clk_core);
        mask_settled = 1'b0;
        cfg_write(REG_ANT_EN, 32'h0000_0000);
        k = started_blocks();
        if (k != 2)
            fail($sformatf("%s: %0d blocks started under ANT_EN 1111, 2 expected", what, k));
        wait_status(STATUS_FLUSHING, 1'b0, 20, {what, ", drain of ANT_EN 0000"});
        bench_mask   = 4'b0000;
        smp_silent   = 4'b1111;
        mask_settled = 1'b1;
        while (expected.size() > 0 && int'(expected[$].block) >= k)
            void'(expected.pop_back());

        // In OFDM the fills of the two padded blocks complete, and the slot
        // that reads out the first of them then waits for WEIGHTS_VALID.
        limit = $realtime + 20000.0;
        do begin
            cfg_read(REG_BLOCKS_IN, count);
            padded = int'(count) - base - k;
        end while (padded < 2 && $realtime < limit);
        mask_settled = 1'b0;
        cfg_write(REG_ANT_EN, 32'h0000_000f);
        read_status(status);
        cfg_read(REG_BLOCKS_IN, count);
        padded = int'(count) - base - k;
        if (status[STATUS_FLUSHING] !== 1'b1 || status[STATUS_WEIGHTS_VALID] !== 1'b0 || padded < 2)
            fail($sformatf("%s: STATUS 0x%08h and %0d padded blocks after the ANT_EN 1111 write, no padded block waited for the sweep, the case did not run",
                           what, status, padded));

        // padded blocks, then block k from the sources
        for (int p = 0; p < padded; p++)
            for (int i = 0; i < size; i++) begin
                item.data  = '0;
                item.first = (i == 0);
                item.last  = (i == size - 1);
                item.block = 16'(k + p);
                item.index = i[15:0];
                expected.push_back(item);
            end
        wait_status(STATUS_FLUSHING, 1'b0, 20, {what, ", drain of ANT_EN 1111"});
        for (int a = 0; a < 4; a++)
            smp_cap[a] = MAX_LINES;
        smp_limit    = scenario_offset[k + 1];
        smp_silent   = 4'b0000;
        bench_mask   = 4'b1111;
        mask_settled = 1'b1;
        expect_blocks(k, 1);
        blocks_since_reset += k + padded + 1;

        // RUN cleared once block k has started, so that it is completed
        wait_block_started(k, 20, what);
        stop_run();
        wait_outputs(20, what);
        wait_status(STATUS_FLUSHING, 1'b0, 20, {what, ", drain of RUN cleared"});
        wait_status(STATUS_IDLE, 1'b1, 20, {what, ", idle"});
        cfg_read(REG_BLOCKS_IN, count);
        cfg_read(REG_BLOCKS_OUT, count_out);
        if (count !== count_out)
            fail($sformatf("%s: BLOCKS_IN %0d, BLOCKS_OUT %0d with nothing inside", what, count, count_out));
        check_block_counts(what);
    endtask

    // Withdrawn drains in both modes, then padded blocks met by a drain. In
    // single carrier the first fills of block 4 open two slots after those
    // of block 3, so a drain begun 40 cycles after block 3 has started meets
    // block 4 unstarted, and the restored CTRL reaches the core in mid-slot.
    // The simulator expands every call of a task with timing in place, so
    // the cases run from a table.
    task automatic drain_cases();
        string       names  [4] = '{"ofdm64", "ofdm64", "sc64", "sc64"};
        logic [31:0] aways  [4] = '{32'h063, 32'h060, 32'h061, 32'h073};
        int          firsts [4] = '{1, 1, 3, 3};
        int          delays [4] = '{0, 0, 40, 40};
        int          gaps   [4] = '{60, 60, 128, 128};

        for (int c = 0; c < 4; c++)
            drain_withdrawn(names[c], aways[c], firsts[c], delays[c], gaps[c]);
        padded_blocks_in_drain();
    endtask


    // ========================================================================
    // Changes that no port shows
    // ========================================================================

    // These sign-off mutants survive every run, and no test at the ports can
    // tell them from the design:
    //   fde_clock_gate.v, reset dropped from or inverted in 'enable | reset'
    //     (readout, engine): no flop behind a clock gate has a reset, and each
    //     pipeline register is reloaded before its valid bit returns.
    //   fde_engine.v, twd_valid inverted in the update accept: the idle engine
    //     keeps rewriting the last entry taken, which the table already holds.
    //     Only an entry cut off by a core reset still lands, and the
    //     specification leaves that outcome open.
    //   fde_engine.v, result_first loaded in every cycle: the two butterflies
    //     of a pair always reach cycle 9 back to back, so it holds the same
    //     value when the pair is written.
    //   fde_fill.v, ready set in reset: the sample register and the sequencer
    //     at the top are in reset over exactly the same cycles, so the stray
    //     ready never meets a sample.

    // ========================================================================
    // Scenarios in a given order
    // ========================================================================

    // +scenarios=ofdm64,sc64 plays each scenario from an empty engine, with
    // RUN cleared and the estimates rewritten in between. +wait_weights
    // holds the samples until the first weight sweep is done.
    task automatic test_sequence();
        string list;
        string name;
        list = "";
        void'($value$plusargs("scenarios=%s", list));
        power_up();
        name = "";
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                if (name.len() > 0) begin
                    load_scenario(name);
                    restart_traffic();
                    configure(1'b1);
                    start_run();
                    if ($test$plusargs("wait_weights"))
                        wait_status(STATUS_WEIGHTS_VALID, 1'b1, 50, "weights before the first sample");
                    play_scenario(400);
                    stop_run();
                end
                name = "";
            end else begin
                name = {name, string'(list[i])};
            end
        end
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    task automatic end_of_test();
        repeat (20) @(posedge clk_core);
        if (expected.size() != 0)
            fail($sformatf("%0d expected values never left", expected.size()));
        finish_run();
    endtask

    function automatic bit known_test(input string name);
        case (name)
            "workload":          return 1'b1;
            "sc_sources":        return 1'b1;
            "ofdm_stress":       return 1'b1;
            "sc_stress":         return 1'b1;
            "idle_reset":        return 1'b1;
            "core_reset":        return 1'b1;
            "cfg_reset":         return 1'b1;
            "both_reset":        return 1'b1;
            "core_reset_sweep":  return 1'b1;
            "cfg_reset_sweep":   return 1'b1;
            "flush":             return 1'b1;
            "binary_point":      return 1'b1;
            "sequence":          return 1'b1;
            default:            return 1'b0;
        endcase
    endfunction

    initial begin
        #0.1;
        note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_cfg phase %0.2f ns",
                       test_name, seed, core_period_ns, cfg_phase_ns));
        if (!known_test(test_name)) begin
            fail($sformatf("unknown test '%s'", test_name));
            finish_run();
        end
    end

    // One process per test keeps each generated coroutine small enough to
    // compile in reasonable time.
    initial begin
        #0.2;
        if (test_name == "workload") begin
            test_workload();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "sc_sources") begin
            test_sc_sources();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "ofdm_stress") begin
            test_ofdm_stress();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "sc_stress") begin
            test_sc_stress();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "idle_reset") begin
            test_idle_reset();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "core_reset") begin
            test_core_reset();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "cfg_reset") begin
            test_cfg_reset();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "both_reset") begin
            test_both_reset();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "core_reset_sweep") begin
            test_core_reset_sweep();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "cfg_reset_sweep") begin
            test_cfg_reset_sweep();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "flush") begin
            test_flush();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "binary_point") begin
            test_binary_point();
            end_of_test();
        end
    end

    initial begin
        #0.2;
        if (test_name == "sequence") begin
            test_sequence();
            end_of_test();
        end
    end

endmodule
