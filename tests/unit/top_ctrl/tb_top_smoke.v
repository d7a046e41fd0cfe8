// ============================================================================
// tb_top_smoke.v
// Integration smoke bench of fde_top
// ============================================================================

// Checks wiring and control only: no handshake or register-port output is
// unknown after reset, registers answer through the port, and OFDM blocks at
// 64 points come out whole on eq_ in either mode (values are not checked).

`timescale 1ps/1ps

module tb_top_smoke;

    localparam CORE_PERIOD = 1176;
    localparam CFG_PERIOD  = 10000;

    reg clk_core = 1'b0;
    reg clk_cfg  = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_cfg_n  = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

    reg  [3:0]   smp_valid = 4'b0000;
    wire [3:0]   smp_ready;
    reg  [95:0]  smp_data = 96'd0;
    reg          est_valid = 1'b0;
    wire         est_ready;
    reg  [1:0]   est_antenna = 2'd0;
    reg  [7:0]   est_addr = 8'd0;
    reg  [127:0] est_data = 128'd0;
    wire         eq_valid;
    reg          eq_ready = 1'b1;
    wire [31:0]  eq_data;
    wire         eq_first;
    wire         eq_last;
    reg          cfg_req = 1'b0;
    reg          cfg_we = 1'b0;
    reg  [5:0]   cfg_addr = 6'd0;
    reg  [31:0]  cfg_wdata = 32'd0;
    wire [31:0]  cfg_rdata;
    wire         cfg_ack;
    wire [7:0]   scan_out;

    fde_top u_top (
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
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    integer errors = 0;
    reg     settled = 1'b0;

    always @(negedge clk_core) begin
        if (settled && ^{smp_ready, est_ready, eq_valid, cfg_ack, scan_out} === 1'bx) begin
            errors = errors + 1;
            $display("FAIL %0t handshake output unknown", $time);
        end
    end

    // ---------------------------------------------------------------- host
    reg [31:0] rdata;

    task access;
        input        we;
        input [5:0]  addr;
        input [31:0] wdata;
        integer      timeout;
        begin
            @(posedge clk_cfg);
            #1000;
            cfg_we    = we;
            cfg_addr  = addr;
            cfg_wdata = wdata;
            cfg_req   = 1'b1;
            timeout   = 0;
            while (cfg_ack !== 1'b1 && timeout < 100) begin
                @(posedge clk_cfg);
                timeout = timeout + 1;
            end
            if (timeout >= 100) begin
                errors = errors + 1;
                $display("FAIL %0t no acknowledge for address %h", $time, addr);
            end
            rdata = cfg_rdata;
            #1000;
            cfg_req = 1'b0;
            while (cfg_ack === 1'b1)
                @(posedge clk_cfg);
        end
    endtask

    // ---------------------------------------------------------------- source and sink
    integer sent [0:3];
    integer bins = 0;
    integer blocks = 0;
    integer a;
    reg     sending = 1'b0;

    initial begin
        for (a = 0; a < 4; a = a + 1)
            sent[a] = 0;
    end

    always @(posedge clk_core) begin
        for (a = 0; a < 4; a = a + 1) begin
            if (smp_valid[a] && smp_ready[a])
                sent[a] = sent[a] + 1;
            smp_valid[a] <= sending && (sent[a] < 64 * 6);
            smp_data[24*a +: 24] <= {$random} % (1 << 24);
        end
    end

    always @(negedge clk_core) begin
        if (eq_valid && eq_ready) begin
            if (eq_first != (bins == 0)) begin
                errors = errors + 1;
                $display("FAIL %0t eq_first at bin %0d", $time, bins);
            end
            bins = bins + 1;
            if (eq_last) begin
                if (bins != 64) begin
                    errors = errors + 1;
                    $display("FAIL %0t block of %0d bins", $time, bins);
                end
                blocks = blocks + 1;
                bins = 0;
            end
        end
    end

    // ---------------------------------------------------------------- sequence
    integer timeout;
    integer entry;
    reg     mode;

    initial begin
        if (!$test$plusargs("single_carrier"))
            mode = 1'b0;
        else
            mode = 1'b1;
        #(5 * CFG_PERIOD);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        #(5 * CFG_PERIOD);
        settled = 1'b1;

        access(1'b0, 6'h00, 32'd0);
        if (rdata !== 32'h46444531) begin
            errors = errors + 1;
            $display("FAIL ID read %h", rdata);
        end
        access(1'b0, 6'h02, 32'd0);
        if (rdata !== 32'h00000003) begin
            errors = errors + 1;
            $display("FAIL STATUS after reset %h", rdata);
        end

        // a few twiddle entries through the register port
        access(1'b1, 6'h05, 32'd0);
        for (entry = 0; entry < 16; entry = entry + 1)
            access(1'b1, 6'h06, {16'd0, 16'd16384});

        access(1'b1, 6'h01, {30'h18, mode, 1'b1});
        sending = 1'b1;
        timeout = 0;
        while (!(sent[0] == 384 && sent[1] == 384 && sent[2] == 384 && sent[3] == 384) && timeout < 200000) begin
            @(posedge clk_core);
            timeout = timeout + 1;
        end
        access(1'b1, 6'h01, {30'h58, mode, 1'b1});
        timeout = 0;
        while (blocks < 6 && timeout < 200000) begin
            @(posedge clk_core);
            timeout = timeout + 1;
        end
        #(20 * CFG_PERIOD);
        access(1'b0, 6'h02, 32'd0);
        $display("STATUS %h", rdata);
        access(1'b0, 6'h07, 32'd0);
        $display("BLOCKS_IN %0d", rdata);
        if (rdata != 6) begin
            errors = errors + 1;
            $display("FAIL BLOCKS_IN %0d", rdata);
        end
        access(1'b0, 6'h08, 32'd0);
        $display("BLOCKS_OUT %0d", rdata);
        if (rdata != 6 || blocks != 6) begin
            errors = errors + 1;
            $display("FAIL BLOCKS_OUT %0d, blocks seen %0d", rdata, blocks);
        end

        $display("tb_top_smoke: %0d blocks out, %0d errors", blocks, errors);
        if (errors == 0)
            $display("PASS tb_top_smoke");
        else
            $display("FAIL tb_top_smoke");
        $finish;
    end

endmodule
