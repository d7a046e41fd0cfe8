// ============================================================================
// fde_slot_ctrl.v
// Slot control: commands, halves, job starts, done
// ============================================================================

module fde_slot_ctrl #(
    parameter START_SLACK = 4
) (
    input  wire       clk,
    input  wire       reset,

    // slot commands, already registered at the boundary
    input  wire       seq_start,
    input  wire       seq_transform,
    input  wire       seq_inverse,
    input  wire [1:0] seq_readout,
    input  wire [1:0] seq_refill,
    input  wire [3:0] seq_log2n,
    output reg        seq_done,

    // engine
    output reg        engine_half,
    output wire       engine_start,
    output wire [3:0] engine_log2n,
    output wire       engine_inverse,
    output wire [3:0] engine_headroom,
    input  wire       engine_busy,
    input  wire [4:0] engine_shifts,

    // readout
    output wire       readout_start,
    output wire       readout_weighted,
    output wire [3:0] readout_log2n,
    output wire [4:0] readout_shifts,
    input  wire       readout_busy,

    // fill and load
    output wire       refill_start,
    output wire       refill_load,
    output wire [3:0] refill_log2n,
    input  wire       refill_busy,
    input  wire [3:0] refill_headroom
);

    localparam [1:0] READOUT_WEIGHTED = 2'd1;
    localparam [1:0] REFILL_LOAD      = 2'd2;

    // ------------------------------------------------------------------------
    // Slot commands
    // ------------------------------------------------------------------------

    reg       pending;
    reg       command_transform;
    reg       command_inverse;
    reg [1:0] command_readout;
    reg [1:0] command_refill;
    reg [3:0] command_log2n;

    wire      launch;

    always @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
        end else if (seq_start) begin
            pending <= 1'b1;
        end else if (launch) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            command_transform <= 1'b0;
            command_inverse   <= 1'b0;
            command_readout   <= 2'd0;
            command_refill    <= 2'd0;
            command_log2n     <= 4'd0;
        end else if (seq_start) begin
            command_transform <= seq_transform;
            command_inverse   <= seq_inverse;
            command_readout   <= seq_readout;
            command_refill    <= seq_refill;
            command_log2n     <= seq_log2n;
        end
    end

    // ------------------------------------------------------------------------
    // Engine progress
    // ------------------------------------------------------------------------

    reg        engine_active;
    reg        busy_seen;
    reg [10:0] remaining;

    wire       engine_finish;
    wire       engine_free;

    assign engine_finish = engine_active & busy_seen & ~engine_busy;
    assign engine_free   = ~engine_active | engine_finish;

    // The next slot starts as soon as a command is waiting and the engine
    // has finished, so the halves swap here rather than at seq_start.
    assign launch = pending & engine_free;

    always @(posedge clk) begin
        if (reset) begin
            engine_active <= 1'b0;
            busy_seen     <= 1'b0;
        end else begin
            engine_active <= engine_start | (engine_active & ~engine_finish);
            busy_seen     <= engine_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Halves and their block sizes
    // ------------------------------------------------------------------------

    reg  [3:0] half_log2n_0;
    reg  [3:0] half_log2n_1;

    always @(posedge clk) begin
        if (reset) begin
            engine_half <= 1'b0;
        end else if (launch) begin
            engine_half <= ~engine_half;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            half_log2n_0 <= 4'd0;
            half_log2n_1 <= 4'd0;
        end else if (launch && (command_refill != 2'd0)) begin
            if (engine_half) begin
                half_log2n_1 <= command_log2n;
            end else begin
                half_log2n_0 <= command_log2n;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Job starts
    // ------------------------------------------------------------------------

    // The engine takes its inputs with start. It gets the half refilled in
    // the previous slot, the one the engine does not own yet.
    assign engine_start    = launch & command_transform;
    assign engine_log2n    = engine_half ? half_log2n_0 : half_log2n_1;
    assign engine_inverse  = command_inverse;
    assign engine_headroom = refill_headroom;

    // The readout takes its block's size and shifts when it starts, before
    // the refill records the new block's size in the same half.
    assign readout_start    = launch & (command_readout != 2'd0);
    assign readout_weighted = (command_readout == READOUT_WEIGHTED);
    assign readout_log2n    = engine_half ? half_log2n_1 : half_log2n_0;
    assign readout_shifts   = engine_shifts;

    assign refill_start = launch & (command_refill != 2'd0);
    assign refill_load  = (command_refill == REFILL_LOAD);
    assign refill_log2n = command_log2n;

    // ------------------------------------------------------------------------
    // Slot done
    // ------------------------------------------------------------------------

    reg [10:0] transform_cycles;

    always @(*) begin
        case (engine_log2n)
            4'd6:    transform_cycles = 11'd81;
            4'd7:    transform_cycles = 11'd172;
            4'd8:    transform_cycles = 11'd300;
            4'd9:    transform_cycles = 11'd695;
            default: transform_cycles = 11'd1335;
        endcase
    end

    // The engine part of seq_done rises early by the known transform length,
    // so that a seq_start sent within START_SLACK cycles of seq_done starts
    // the next transform in the cycle in which the engine goes idle.
    always @(posedge clk) begin
        if (reset) begin
            remaining <= 11'd0;
        end else if (engine_start) begin
            remaining <= transform_cycles - 11'd1;
        end else if (remaining != 11'd0) begin
            remaining <= remaining - 11'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            seq_done <= 1'b0;
        end else begin
            seq_done <= ~seq_start & ~pending & ~readout_busy & ~refill_busy & (~engine_active | (remaining <= START_SLACK + 3));
        end
    end

endmodule
