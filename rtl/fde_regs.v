// ============================================================================
// fde_regs.v
// Core-side register file and twiddle broadcast
// ============================================================================

module fde_regs (
    input  wire        clk_core,
    input  wire        reset,

    input  wire        link_req,
    input  wire        link_we,
    input  wire [5:0]  link_addr,
    input  wire [31:0] link_wdata,
    output wire        link_ack,
    output wire [31:0] link_rdata,

    output wire        ctrl_run,
    output wire        ctrl_mode,
    output wire [3:0]  ctrl_log2n,
    output wire        flush_request,
    output wire [31:0] noise_var,
    output wire [3:0]  est_shift,
    output wire [3:0]  ant_en,

    input  wire        status_idle,
    input  wire        status_weights_valid,
    input  wire        status_flushing,
    input  wire        block_in,
    input  wire        block_out,

    output wire [3:0]  twd_valid,
    output wire [7:0]  twd_addr,
    output wire [31:0] twd_data,
    input  wire [3:0]  twd_ready
);

    localparam [5:0] ADDR_ID         = 6'h00;
    localparam [5:0] ADDR_CTRL       = 6'h01;
    localparam [5:0] ADDR_STATUS     = 6'h02;
    localparam [5:0] ADDR_NOISE_VAR  = 6'h03;
    localparam [5:0] ADDR_EST_SHIFT  = 6'h04;
    localparam [5:0] ADDR_TWD_ADDR   = 6'h05;
    localparam [5:0] ADDR_TWD_DATA   = 6'h06;
    localparam [5:0] ADDR_BLOCKS_IN  = 6'h07;
    localparam [5:0] ADDR_BLOCKS_OUT = 6'h08;
    localparam [5:0] ADDR_ANT_EN     = 6'h09;

    localparam [31:0] ID_VALUE = 32'h46444532;

    // ---------------------------------------------------------------- request
    wire request_seen;

    fde_sync2 u_sync_req (
        .clk (clk_core),
        .d   (link_req),
        .q   (request_seen)
    );

    // A request still high from before this reset is ignored until it has been
    // seen low once, so an access that meets a core reset is never executed twice.
    reg        armed;
    reg        acknowledge;
    reg [31:0] read_data;
    reg [3:0]  twd_pending;

    wire twiddle_write = link_we & (link_addr == ADDR_TWD_DATA);
    wire twiddle_busy  = |twd_pending;
    wire access        = request_seen & armed & ~acknowledge & ~(twiddle_write & twiddle_busy);
    wire write         = access & link_we;

    always @(posedge clk_core) begin
        if (reset) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (~request_seen)
                armed <= 1'b1;

            if (access)
                acknowledge <= 1'b1;
            else if (~request_seen)
                acknowledge <= 1'b0;
        end
    end

    // ---------------------------------------------------------------- registers
    reg        run;
    reg        mode;
    reg [3:0]  log2n;
    reg        flush;
    reg [31:0] noise;
    reg [3:0]  shift;
    reg [7:0]  twiddle_index;
    reg [31:0] blocks_in;
    reg [31:0] blocks_out;
    reg [3:0]  antenna_enable;

    wire       enable_write  = write & (link_addr == ADDR_ANT_EN);
    wire       enable_change = enable_write & (link_wdata[3:0] != antenna_enable);

    wire [3:0] size_field  = link_wdata[7:4];
    wire [3:0] size_clamp  = (size_field < 4'd6)  ? 4'd6  :
                             (size_field > 4'd10) ? 4'd10 :
                             size_field;

    always @(posedge clk_core) begin
        if (reset) begin
            run           <= 1'b0;
            mode          <= 1'b0;
            log2n         <= 4'd10;
            flush         <= 1'b0;
            noise         <= 32'd0;
            shift         <= 4'd0;
            twiddle_index <= 8'd0;
            antenna_enable <= 4'b1111;
        end else begin
            flush <= (write & (link_addr == ADDR_CTRL) & link_wdata[8]) | enable_change;

            if (write & (link_addr == ADDR_CTRL)) begin
                run   <= link_wdata[0];
                mode  <= link_wdata[1];
                log2n <= size_clamp;
            end

            if (write & (link_addr == ADDR_NOISE_VAR))
                noise <= link_wdata;

            if (write & (link_addr == ADDR_EST_SHIFT))
                shift <= link_wdata[3:0];

            if (enable_write)
                antenna_enable <= link_wdata[3:0];

            if (write & (link_addr == ADDR_TWD_ADDR))
                twiddle_index <= link_wdata[7:0];
            else if (write & twiddle_write)
                twiddle_index <= twiddle_index + 8'd1;
        end
    end

    // ---------------------------------------------------------------- block counters
    // The events are registered first: block_out comes from the eq_ready
    // input, whose 470 ps budget leaves no room for a 32-bit increment.
    reg block_in_seen;
    reg block_out_seen;

    always @(posedge clk_core) begin
        if (reset) begin
            block_in_seen  <= 1'b0;
            block_out_seen <= 1'b0;
            blocks_in      <= 32'd0;
            blocks_out     <= 32'd0;
        end else begin
            block_in_seen  <= block_in;
            block_out_seen <= block_out;
            if (block_in_seen)
                blocks_in <= blocks_in + 32'd1;
            if (block_out_seen)
                blocks_out <= blocks_out + 32'd1;
        end
    end

    // ---------------------------------------------------------------- twiddle broadcast
    // One entry is held until every partition has taken it; each takes it when
    // its own engine is idle.
    reg [7:0]  twiddle_addr;
    reg [31:0] twiddle_data;

    always @(posedge clk_core) begin
        if (reset)
            twd_pending <= 4'b0000;
        else if (write & twiddle_write)
            twd_pending <= 4'b1111;
        else
            twd_pending <= twd_pending & ~twd_ready;
    end

    always @(posedge clk_core) begin
        if (write & twiddle_write) begin
            twiddle_addr <= twiddle_index;
            twiddle_data <= link_wdata;
        end
    end

    // ---------------------------------------------------------------- read data
    reg [31:0] read_mux;

    always @(*) begin
        case (link_addr)
            ADDR_ID:         read_mux = ID_VALUE;
            ADDR_CTRL:       read_mux = {24'd0, log2n, 2'b00, mode, run};
            ADDR_STATUS:     read_mux = {28'd0, status_flushing, status_weights_valid, status_idle, 1'b0};
            ADDR_NOISE_VAR:  read_mux = noise;
            ADDR_EST_SHIFT:  read_mux = {28'd0, shift};
            ADDR_TWD_ADDR:   read_mux = {24'd0, twiddle_index};
            ADDR_BLOCKS_IN:  read_mux = blocks_in;
            ADDR_BLOCKS_OUT: read_mux = blocks_out;
            ADDR_ANT_EN:     read_mux = {28'd0, antenna_enable};
            default:         read_mux = 32'd0;
        endcase
    end

    always @(posedge clk_core) begin
        if (access)
            read_data <= link_we ? 32'd0 : read_mux;
    end

    // ---------------------------------------------------------------- outputs
    assign link_ack      = acknowledge;
    assign link_rdata    = read_data;
    assign ctrl_run      = run;
    assign ctrl_mode     = mode;
    assign ctrl_log2n    = log2n;
    assign flush_request = flush;
    assign noise_var     = noise;
    assign est_shift     = shift;
    assign ant_en        = antenna_enable;
    assign twd_valid     = twd_pending;
    assign twd_addr      = twiddle_addr;
    assign twd_data      = twiddle_data;

endmodule
