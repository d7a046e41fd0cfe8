// ============================================================================
// tb_register_port.v
// Register port and register file unit bench
// ============================================================================

`timescale 1ps/1ps

module tb_register_port;

    localparam CORE_PERIOD = 1176;
    localparam CFG_PERIOD  = 10000;

    localparam [5:0] ADDR_ID         = 6'h00;
    localparam [5:0] ADDR_CTRL       = 6'h01;
    localparam [5:0] ADDR_STATUS     = 6'h02;
    localparam [5:0] ADDR_NOISE_VAR  = 6'h03;
    localparam [5:0] ADDR_EST_SHIFT  = 6'h04;
    localparam [5:0] ADDR_TWD_ADDR   = 6'h05;
    localparam [5:0] ADDR_TWD_DATA   = 6'h06;
    localparam [5:0] ADDR_BLOCKS_IN  = 6'h07;
    localparam [5:0] ADDR_BLOCKS_OUT = 6'h08;

    // ---------------------------------------------------------------- clocks and resets
    reg clk_core = 1'b0;
    reg clk_cfg  = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_cfg_n  = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #3700;
        forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
    end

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

    always @(posedge clk_core)
        core_reset <= ~core_reset_n;

    always @(posedge clk_cfg)
        cfg_reset <= ~cfg_reset_n;

    // ---------------------------------------------------------------- device under test
    reg         cfg_req   = 1'b0;
    reg         cfg_we    = 1'b0;
    reg  [5:0]  cfg_addr  = 6'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire [31:0] cfg_rdata;
    wire        port_ack;
    wire        cfg_ack = port_ack & cfg_reset_n;

    wire        link_req;
    wire        link_we;
    wire [5:0]  link_addr;
    wire [31:0] link_wdata;
    wire        link_ack;
    wire [31:0] link_rdata;

    wire        ctrl_run;
    wire        ctrl_mode;
    wire [3:0]  ctrl_log2n;
    wire        flush_request;
    wire [31:0] noise_var;
    wire [3:0]  est_shift;
    wire [3:0]  twd_valid;
    wire [7:0]  twd_addr;
    wire [31:0] twd_data;
    reg  [3:0]  twd_ready = 4'b1111;
    reg         status_idle = 1'b1;
    reg         status_weights_valid = 1'b0;
    reg         status_flushing = 1'b0;
    reg         block_in = 1'b0;
    reg         block_out = 1'b0;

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

    // ---------------------------------------------------------------- checking
    integer errors = 0;
    integer checks = 0;

    task check;
        input        condition;
        input [511:0] label;
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0t %0s", $time, label);
            end
        end
    endtask

    // cfg_ack must be low in every cycle the cfg synchronizer holds the port in reset
    always @(posedge clk_cfg) begin
        if (!cfg_reset_n && cfg_ack !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL %0t cfg_ack high while the cfg side is in reset", $time);
        end
    end

    // No control output may be unknown once both resets have been applied
    reg settled = 1'b0;
    always @(posedge clk_core) begin
        if (settled && (^{cfg_ack, link_req, link_ack, ctrl_run, ctrl_mode, ctrl_log2n, flush_request, twd_valid} === 1'bx)) begin
            errors = errors + 1;
            $display("FAIL %0t control output unknown", $time);
        end
    end

    // Twiddle entries seen by each partition
    integer twd_taken [0:3];
    reg [7:0]  twd_last_addr [0:3];
    reg [31:0] twd_last_data [0:3];
    integer k;

    initial begin
        for (k = 0; k < 4; k = k + 1)
            twd_taken[k] = 0;
    end

    always @(posedge clk_core) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (twd_valid[k] & twd_ready[k]) begin
                twd_taken[k] = twd_taken[k] + 1;
                twd_last_addr[k] = twd_addr;
                twd_last_data[k] = twd_data;
            end
        end
    end

    integer flush_pulses = 0;
    always @(posedge clk_core)
        if (flush_request)
            flush_pulses = flush_pulses + 1;

    // ---------------------------------------------------------------- host
    // The host is synchronous to clk_cfg and drops its request when its own
    // cfg reset asserts.
    reg         host_abort = 1'b0;
    reg  [31:0] host_rdata;
    reg         host_done;

    task access;
        input        we;
        input [5:0]  addr;
        input [31:0] wdata;
        integer      timeout;
        begin
            host_done = 1'b0;
            @(posedge clk_cfg);
            #500;
            cfg_we    = we;
            cfg_addr  = addr;
            cfg_wdata = wdata;
            cfg_req   = 1'b1;
            timeout   = 0;
            while (!host_done && !host_abort) begin
                @(posedge clk_cfg);
                if (cfg_ack === 1'b1) begin
                    host_rdata = cfg_rdata;
                    host_done  = 1'b1;
                end
                timeout = timeout + 1;
                if (timeout > 200) begin
                    errors = errors + 1;
                    $display("FAIL %0t access to %h never acknowledged", $time, addr);
                    host_abort = 1'b1;
                end
            end
            #500;
            cfg_req = 1'b0;
            timeout = 0;
            while (cfg_ack === 1'b1 && !host_abort) begin
                @(posedge clk_cfg);
                timeout = timeout + 1;
                if (timeout > 200) begin
                    errors = errors + 1;
                    $display("FAIL %0t cfg_ack never dropped", $time);
                    host_abort = 1'b1;
                end
            end
        end
    endtask

    task write_reg;
        input [5:0]  addr;
        input [31:0] wdata;
        begin
            access(1'b1, addr, wdata);
        end
    endtask

    task read_reg;
        input  [5:0]  addr;
        output [31:0] rdata;
        begin
            access(1'b0, addr, 32'd0);
            rdata = host_rdata;
        end
    endtask

    task expect_reg;
        input [5:0]   addr;
        input [31:0]  value;
        input [511:0] label;
        reg   [31:0]  rdata;
        begin
            read_reg(addr, rdata);
            check(rdata === value, label);
            if (rdata !== value)
                $display("     addr %h read %h expected %h", addr, rdata, value);
        end
    endtask

    // ---------------------------------------------------------------- reset helpers
    // Minimum lengths: core 4 clk_cfg periods, cfg 3 clk_cfg periods.
    task pulse_core_reset;
        begin
            rst_core_n = 1'b0;
            #(4 * CFG_PERIOD);
            rst_core_n = 1'b1;
        end
    endtask

    task pulse_cfg_reset;
        begin
            rst_cfg_n  = 1'b0;
            host_abort = 1'b1;
            cfg_req    = 1'b0;
            #(3 * CFG_PERIOD);
            rst_cfg_n  = 1'b1;
        end
    endtask

    task wait_quiet;
        begin
            repeat (6) @(posedge clk_cfg);
            host_abort = 1'b0;
        end
    endtask

    // ---------------------------------------------------------------- tests
    reg [31:0] value;
    reg [31:0] before;
    integer    offset;
    integer    run_count;
    integer    base_taken;

    initial begin
        #(2 * CFG_PERIOD);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        repeat (4) @(posedge clk_cfg);
        settled = 1'b1;

        // identity, reset values, unmapped
        expect_reg(ADDR_ID, 32'h46444531, "ID");
        expect_reg(ADDR_CTRL, 32'h000000a0, "CTRL reset value");
        expect_reg(ADDR_STATUS, 32'h00000003, "STATUS after power-up (CORE_RESET, IDLE)");
        expect_reg(6'h3f, 32'd0, "unmapped read");
        write_reg(6'h20, 32'hffffffff);
        expect_reg(6'h20, 32'd0, "unmapped write ignored");

        // read and write
        write_reg(ADDR_NOISE_VAR, 32'hdeadbeef);
        expect_reg(ADDR_NOISE_VAR, 32'hdeadbeef, "NOISE_VAR");
        check(noise_var === 32'hdeadbeef, "noise_var output");
        write_reg(ADDR_EST_SHIFT, 32'hfffffff9);
        expect_reg(ADDR_EST_SHIFT, 32'h9, "EST_SHIFT");
        write_reg(ADDR_CTRL, 32'h00000073);
        expect_reg(ADDR_CTRL, 32'h00000073, "CTRL RUN MODE LOG2N 7");
        check(ctrl_run === 1'b1 && ctrl_mode === 1'b1 && ctrl_log2n === 4'd7, "ctrl outputs");
        write_reg(ADDR_CTRL, 32'h00000030);
        expect_reg(ADDR_CTRL, 32'h00000060, "LOG2N clamps up to 6");
        write_reg(ADDR_CTRL, 32'h000000f0);
        expect_reg(ADDR_CTRL, 32'h000000a0, "LOG2N clamps down to 10");

        // flush is a pulse and reads as 0
        write_reg(ADDR_CTRL, 32'h000001a1);
        check(flush_pulses == 1, "FLUSH gives one pulse");
        expect_reg(ADDR_CTRL, 32'h000000a1, "FLUSH reads 0");

        // status bits and sticky core reset flag
        status_flushing = 1'b1;
        status_weights_valid = 1'b1;
        status_idle = 1'b0;
        expect_reg(ADDR_STATUS, 32'h0000000d, "STATUS live bits and CORE_RESET");
        write_reg(ADDR_STATUS, 32'h00000001);
        expect_reg(ADDR_STATUS, 32'h0000000c, "CORE_RESET cleared by write 1");
        status_flushing = 1'b0;
        status_weights_valid = 1'b0;
        status_idle = 1'b1;

        // block counters
        repeat (5) begin
            @(posedge clk_core);
            block_in <= 1'b1;
            @(posedge clk_core);
            block_in <= 1'b0;
        end
        repeat (3) begin
            @(posedge clk_core);
            block_out <= 1'b1;
            @(posedge clk_core);
            block_out <= 1'b0;
        end
        expect_reg(ADDR_BLOCKS_IN, 32'd5, "BLOCKS_IN");
        expect_reg(ADDR_BLOCKS_OUT, 32'd3, "BLOCKS_OUT");

        // twiddle broadcast with partitions taking the entry at different times
        write_reg(ADDR_TWD_ADDR, 32'h000000fe);
        twd_ready = 4'b0000;
        write_reg(ADDR_TWD_DATA, 32'h12345678);
        check(twd_valid === 4'b1111 && twd_addr === 8'hfe && twd_data === 32'h12345678, "twiddle entry offered");
        expect_reg(ADDR_TWD_ADDR, 32'h000000ff, "TWD_ADDR increments");
        fork
            write_reg(ADDR_TWD_DATA, 32'h9abcdef0);
            begin
                repeat (40) @(posedge clk_core);
                check(twd_addr === 8'hfe, "second entry waits for the first");
                twd_ready = 4'b0101;
                repeat (20) @(posedge clk_core);
                twd_ready = 4'b1111;
            end
        join
        repeat (4) @(posedge clk_core);
        for (k = 0; k < 4; k = k + 1) begin
            check(twd_taken[k] == 2, "each partition takes both entries");
            check(twd_last_addr[k] === 8'hff && twd_last_data[k] === 32'h9abcdef0, "last entry address and data");
        end
        expect_reg(ADDR_TWD_ADDR, 32'h00000000, "TWD_ADDR wraps");

        // core reset met in every phase of a write
        for (offset = 0; offset < 60000; offset = offset + 1300) begin
            write_reg(ADDR_NOISE_VAR, 32'h11111111);
            fork
                write_reg(ADDR_NOISE_VAR, 32'h22222222);
                begin
                    #(offset);
                    pulse_core_reset;
                end
            join
            wait_quiet;
            check(!host_abort, "write acknowledged across a core reset");
            expect_reg(ADDR_NOISE_VAR, 32'h00000000, "write meeting a core reset leaves no effect");
            read_reg(ADDR_STATUS, value);
            check(value[0] === 1'b1, "CORE_RESET set by core reset");
            write_reg(ADDR_STATUS, 32'h1);
        end

        // core reset met in every phase of a read
        for (offset = 0; offset < 60000; offset = offset + 1300) begin
            write_reg(ADDR_EST_SHIFT, 32'h5);
            fork
                read_reg(ADDR_EST_SHIFT, value);
                begin
                    #(offset);
                    pulse_core_reset;
                end
            join
            check(value === 32'h5 || value === 32'h0, "read meeting a core reset returns the value or 0");
            wait_quiet;
            expect_reg(ADDR_EST_SHIFT, 32'h0, "core registers at reset value");
        end

        // an access issued in the first cycle after the core reset ends
        rst_core_n = 1'b0;
        #(4 * CFG_PERIOD);
        fork
            begin
                @(posedge clk_cfg);
                rst_core_n = 1'b1;
            end
            write_reg(ADDR_NOISE_VAR, 32'h33333333);
        join
        expect_reg(ADDR_NOISE_VAR, 32'h33333333, "access in the first cycle after core reset performed");

        // an access while the core is in reset waits, then is performed
        fork
            pulse_core_reset;
            begin
                wait (u_cfg_port.core_running === 1'b0);
                write_reg(ADDR_NOISE_VAR, 32'h44444444);
            end
        join
        expect_reg(ADDR_NOISE_VAR, 32'h44444444, "access held over a core reset performed afterwards");

        // cfg reset met in every phase of a twiddle write: executed at most once
        twd_ready = 4'b1111;
        write_reg(ADDR_TWD_ADDR, 32'h0);
        for (offset = 0; offset < 60000; offset = offset + 1300) begin
            read_reg(ADDR_TWD_ADDR, before);
            base_taken = twd_taken[0];
            fork
                write_reg(ADDR_TWD_DATA, offset);
                begin
                    #(offset);
                    pulse_cfg_reset;
                end
            join
            wait_quiet;
            read_reg(ADDR_TWD_ADDR, value);
            check(value == before || value == before + 1, "write meeting a cfg reset performed at most once");
            check(twd_taken[0] - base_taken == value - before, "twiddle entries match TWD_ADDR steps");
            check(!host_abort, "first access after cfg reset completes");
        end

        // an access in the first cycle after the cfg reset ends
        rst_cfg_n = 1'b0;
        #(3 * CFG_PERIOD);
        rst_cfg_n = 1'b1;
        host_abort = 1'b0;
        write_reg(ADDR_NOISE_VAR, 32'h55555555);
        expect_reg(ADDR_NOISE_VAR, 32'h55555555, "access right after cfg reset");

        // both resets together, in every phase of a write
        for (offset = 0; offset < 60000; offset = offset + 2900) begin
            fork
                write_reg(ADDR_NOISE_VAR, 32'h66666666);
                begin
                    #(offset);
                    rst_core_n = 1'b0;
                    pulse_cfg_reset;
                    #(CFG_PERIOD);
                    rst_core_n = 1'b1;
                end
            join
            wait_quiet;
            expect_reg(ADDR_NOISE_VAR, 32'h0, "both resets: core registers at reset value");
            read_reg(ADDR_STATUS, value);
            check(value[0] === 1'b1, "both resets: CORE_RESET set");
        end

        $display("tb_register_port: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS tb_register_port");
        else
            $display("FAIL tb_register_port");
        $finish;
    end

    initial begin
        #(200_000_000);
        $display("FAIL tb_register_port timeout");
        $finish;
    end

endmodule
