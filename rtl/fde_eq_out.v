// ============================================================================
// fde_eq_out.v
// Equalized output queue and readout stall
// ============================================================================

module fde_eq_out #(
    parameter DEPTH  = 14,
    parameter CREDIT = 12
) (
    input  wire        clk_core,
    input  wire        reset,

    // from the combiner
    input  wire        push,
    input  wire [31:0] push_data,
    input  wire        push_first,
    input  wire        push_last,

    // output port
    output wire        eq_valid,
    input  wire        eq_ready,
    output wire [31:0] eq_data,
    output wire        eq_first,
    output wire        eq_last,

    output wire        stall,
    output wire        empty
);

    // DEPTH entries in all: the output register and DEPTH - 1 behind it.
    // stall rises once DEPTH - CREDIT entries are held, so the CREDIT bins
    // that can still arrive always find room.

    localparam STORE = DEPTH - 1;

    function integer width_of;
        input integer value;
        integer remaining;
        begin
            width_of  = 1;
            remaining = value - 1;
            while (remaining > 1) begin
                width_of  = width_of + 1;
                remaining = remaining / 2;
            end
        end
    endfunction

    localparam POINTER = width_of(STORE);
    localparam COUNT   = width_of(DEPTH + 1);

    reg  [33:0]        store [0:STORE-1];
    reg  [POINTER-1:0] write_pointer;
    reg  [POINTER-1:0] read_pointer;
    reg  [COUNT-1:0]   stored;
    reg                head_valid;
    reg  [33:0]        head;
    reg                stall_q;

    wire               head_free;
    wire               store_empty;
    wire               take_store;
    wire               take_push;
    wire               write_store;
    wire [COUNT-1:0]   held;

    assign head_free   = ~head_valid | eq_ready;
    assign store_empty = (stored == {COUNT{1'b0}});
    assign take_store  = head_free & ~store_empty;
    assign take_push   = head_free & store_empty & push;
    assign write_store = push & ~take_push;
    assign held        = stored + {{(COUNT-1){1'b0}}, head_valid};

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (write_store) begin
            store[write_pointer] <= {push_last, push_first, push_data};
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            write_pointer <= {POINTER{1'b0}};
            read_pointer  <= {POINTER{1'b0}};
            stored        <= {COUNT{1'b0}};
        end else begin
            if (write_store) begin
                write_pointer <= (write_pointer == STORE - 1) ? {POINTER{1'b0}} : write_pointer + 1'b1;
            end
            if (take_store) begin
                read_pointer <= (read_pointer == STORE - 1) ? {POINTER{1'b0}} : read_pointer + 1'b1;
            end
            if (write_store & ~take_store) begin
                stored <= stored + 1'b1;
            end else if (take_store & ~write_store) begin
                stored <= stored - 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (take_store) begin
            head <= store[read_pointer];
        end else if (take_push) begin
            head <= {push_last, push_first, push_data};
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= take_store | take_push;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= (held >= DEPTH - CREDIT);
        end
    end

    assign eq_valid = head_valid;
    assign eq_data  = head[31:0];
    assign eq_first = head[32];
    assign eq_last  = head[33];
    assign stall    = stall_q;
    assign empty    = ~head_valid & store_empty;

endmodule
