// ============================================================================
// tb_partition_model.v
// Partition behavior model with block tags
// ============================================================================

// Samples carry {antenna, position}; a half records which block it holds and
// the bins carry {weighted, unweighted, position, antenna mask, address}.
// Timing follows the partition: boundary registers, queued command, engine
// T(N), readout issue to bin_valid 5 cycles, fill behind the readout.

`timescale 1ps/1ps

module tb_partition_model #(
    parameter INDEX = 0,
    parameter SLACK = 4
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        smp_valid,
    output reg         smp_ready,
    input  wire [23:0] smp_data,

    input  wire        seq_start,
    input  wire        seq_transform,
    input  wire        seq_inverse,
    input  wire [1:0]  seq_readout,
    input  wire [1:0]  seq_refill,
    input  wire [3:0]  seq_log2n,
    input  wire        seq_stall,
    output reg         seq_done,

    output reg         bin_valid,
    output reg  [47:0] bin_data,
    output reg         bin_first,
    output reg         bin_last,

    input  wire        ld_valid,
    input  wire [31:0] ld_data,

    input  wire        weights_valid,
    input  wire [3:0]  weights_log2n
);

    integer errors = 0;
    integer weighted_readouts = 0;

    // ---------------------------------------------------------------- boundary registers
    reg        start_q;
    reg        transform_q;
    reg        inverse_q;
    reg [1:0]  readout_q;
    reg [1:0]  refill_q;
    reg [3:0]  log2n_q;
    reg        stall_q;
    reg        ld_valid_q;
    reg [31:0] ld_data_q;

    always @(posedge clk) begin
        start_q     <= reset ? 1'b0 : seq_start;
        transform_q <= seq_transform;
        inverse_q   <= seq_inverse;
        readout_q   <= seq_readout;
        refill_q    <= seq_refill;
        log2n_q     <= seq_log2n;
        stall_q     <= reset ? 1'b0 : seq_stall;
        ld_valid_q  <= reset ? 1'b0 : ld_valid;
        ld_data_q   <= ld_data;
    end

    // ---------------------------------------------------------------- halves
    reg [31:0] mem0 [0:1023];
    reg [31:0] mem1 [0:1023];
    reg [2:0]  kind [0:1];
    reg [3:0]  size [0:1];
    reg [17:0] position [0:1];

    localparam KIND_STALE   = 3'd0;
    localparam KIND_SAMPLES = 3'd1;
    localparam KIND_LOADS   = 3'd2;
    localparam KIND_FFT     = 3'd3;
    localparam KIND_IFFT    = 3'd4;

    function [10:0] cycles;
        input [3:0] log2n;
        case (log2n)
            4'd6:    cycles = 11'd81;
            4'd7:    cycles = 11'd172;
            4'd8:    cycles = 11'd300;
            4'd9:    cycles = 11'd695;
            default: cycles = 11'd1335;
        endcase
    endfunction

    function [31:0] read_mem;
        input        half;
        input [9:0]  address;
        read_mem = half ? mem1[address] : mem0[address];
    endfunction

    // ---------------------------------------------------------------- slot state
    reg        pending;
    reg        cmd_transform;
    reg        cmd_inverse;
    reg [1:0]  cmd_readout;
    reg [1:0]  cmd_refill;
    reg [3:0]  cmd_log2n;
    reg        engine_half;
    reg [10:0] remaining;

    reg        reading;
    reg [10:0] issued;
    reg [10:0] read_size;
    reg        read_weighted;
    reg [17:0] read_position;
    reg [3:0]  read_mask;
    reg [4:0]  pipe_valid;
    reg [47:0] pipe_data [0:4];
    reg [4:0]  pipe_first;
    reg [4:0]  pipe_last;

    reg        filling;
    reg        loading;
    reg [10:0] written;
    reg [10:0] refill_size;
    reg        refill_half;

    integer    a;
    integer    n;
    reg [31:0] word;
    reg        bad;
    reg        launch;
    reg        accept;

    always @(posedge clk) begin
        if (reset) begin
            pending     <= 1'b0;
            engine_half <= 1'b0;
            remaining   <= 11'd0;
            reading     <= 1'b0;
            filling     <= 1'b0;
            loading     <= 1'b0;
            pipe_valid  <= 5'd0;
            smp_ready   <= 1'b0;
            seq_done    <= 1'b0;
            bin_valid   <= 1'b0;
            kind[0]     <= KIND_STALE;
            kind[1]     <= KIND_STALE;
        end else begin
            if (start_q) begin
                if (pending) begin
                    errors = errors + 1;
                    $display("FAIL %0t partition %0d: seq_start while a command is queued", $time, INDEX);
                end
                pending       = 1'b1;
                cmd_transform = transform_q;
                cmd_inverse   = inverse_q;
                cmd_readout   = readout_q;
                cmd_refill    = refill_q;
                cmd_log2n     = log2n_q;
            end

            // readout pipeline and issue
            bin_valid <= pipe_valid[4];
            bin_data  <= pipe_data[4];
            bin_first <= pipe_first[4];
            bin_last  <= pipe_last[4];
            for (a = 4; a > 0; a = a - 1) begin
                pipe_data[a] = pipe_data[a-1];
            end
            pipe_valid = {pipe_valid[3:0], 1'b0};
            pipe_first = {pipe_first[3:0], 1'b0};
            pipe_last  = {pipe_last[3:0], 1'b0};
            if (reading & ~stall_q) begin
                pipe_valid[0] = 1'b1;
                pipe_first[0] = (issued == 0);
                pipe_last[0]  = (issued == read_size - 1);
                pipe_data[0]  = {read_weighted, ~read_weighted, read_position, read_mask, 14'd0, issued[9:0]};
                issued        = issued + 1;
                if (issued == read_size)
                    reading = 1'b0;
            end

            // fill and load behind the readout
            accept = smp_valid & smp_ready;
            if (accept) begin
                if (!filling) begin
                    errors = errors + 1;
                    $display("FAIL %0t partition %0d: sample accepted without a fill", $time, INDEX);
                end else begin
                    if (refill_half)
                        mem1[written] = {8'd0, smp_data};
                    else
                        mem0[written] = {8'd0, smp_data};
                    if (written == 0)
                        position[refill_half] = smp_data[17:0];
                    written = written + 1;
                    if (written == refill_size)
                        filling = 1'b0;
                end
            end
            if (ld_valid_q) begin
                if (!loading) begin
                    errors = errors + 1;
                    $display("FAIL %0t partition %0d: load word without a load", $time, INDEX);
                end else begin
                    if (ld_data_q[9:0] != written[9:0] || (read_size != 0 && written < read_size && written >= issued)) begin
                        errors = errors + 1;
                        $display("FAIL %0t partition %0d: load address %0d out of order or ahead of the readout", $time, INDEX, ld_data_q[9:0]);
                    end
                    if (refill_half)
                        mem1[written] = ld_data_q;
                    else
                        mem0[written] = ld_data_q;
                    if (written == 0)
                        position[refill_half] = ld_data_q[31:14];
                    written = written + 1;
                    if (written == refill_size)
                        loading = 1'b0;
                end
            end

            // engine
            if (remaining != 0)
                remaining = remaining - 1;
            launch = pending & (remaining == 0);
            if (launch) begin
                pending     = 1'b0;
                engine_half = ~engine_half;

                if (cmd_transform) begin
                    n   = 1 << size[engine_half];
                    bad = 1'b0;
                    if (cmd_inverse) begin
                        if (kind[engine_half] != KIND_LOADS)
                            bad = 1'b1;
                        for (a = 0; a < n; a = a + 1) begin
                            word = read_mem(engine_half, a);
                            if (word !== {position[engine_half], 4'b1111, a[9:0]})
                                bad = 1'b1;
                        end
                        kind[engine_half] = KIND_IFFT;
                    end else begin
                        if (kind[engine_half] != KIND_SAMPLES)
                            bad = 1'b1;
                        for (a = 0; a < n; a = a + 1) begin
                            word = read_mem(engine_half, a);
                            if (word !== {8'd0, INDEX[1:0], 4'd0, position[engine_half] + a[17:0]})
                                bad = 1'b1;
                        end
                        kind[engine_half] = KIND_FFT;
                    end
                    if (bad) begin
                        errors = errors + 1;
                        $display("FAIL %0t partition %0d: transform of a half that does not hold one whole block", $time, INDEX);
                    end
                    remaining = cycles(size[engine_half]);
                end else begin
                    kind[engine_half] = KIND_STALE;
                end

                if (cmd_readout != 2'd0) begin
                    if (reading || pipe_valid != 0) begin
                        errors = errors + 1;
                        $display("FAIL %0t partition %0d: readout starts over the previous one", $time, INDEX);
                    end
                    read_weighted = (cmd_readout == 2'd1);
                    if (read_weighted && kind[~engine_half] != KIND_FFT || !read_weighted && kind[~engine_half] != KIND_IFFT) begin
                        errors = errors + 1;
                        $display("FAIL %0t partition %0d: readout kind %0d of a half holding kind %0d", $time, INDEX, cmd_readout, kind[~engine_half]);
                    end
                    if (read_weighted) begin
                        weighted_readouts = weighted_readouts + 1;
                        if (!weights_valid || weights_log2n != size[~engine_half]) begin
                            errors = errors + 1;
                            $display("FAIL %0t partition %0d: weighted readout at size %0d before a whole sweep at that size", $time, INDEX, size[~engine_half]);
                        end
                    end
                    reading       = 1'b1;
                    issued        = 0;
                    read_size     = 1 << size[~engine_half];
                    read_position = position[~engine_half];
                    read_mask     = (kind[~engine_half] == KIND_IFFT) ? 4'b1111 : (4'b0001 << INDEX);
                end else begin
                    read_size = 0;
                end

                if (cmd_refill != 2'd0) begin
                    refill_half         = ~engine_half;
                    refill_size         = 1 << cmd_log2n;
                    written             = 0;
                    filling             = (cmd_refill == 2'd1);
                    loading             = (cmd_refill == 2'd2);
                    kind[~engine_half]  = (cmd_refill == 2'd1) ? KIND_SAMPLES : KIND_LOADS;
                    size[~engine_half]  = cmd_log2n;
                end else begin
                    kind[~engine_half]  = KIND_STALE;
                end
            end

            // A sample may be written to address w only after the readout issued w.
            smp_ready <= filling & (written < refill_size) &
                         ((read_size == 0) | (issued > written) | (issued == read_size));

            seq_done <= ~start_q & ~pending & ~reading & (pipe_valid == 0) &
                        ~filling & ~loading & (remaining <= SLACK + 3);
        end
    end

endmodule
