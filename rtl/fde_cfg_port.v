// ============================================================================
// fde_cfg_port.v
// Register port, clk_cfg side of the crossing
// ============================================================================

module fde_cfg_port (
    input  wire        clk_cfg,
    input  wire        reset,
    input  wire        core_reset_n,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [5:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        cfg_ack,

    output wire        link_req,
    output wire        link_we,
    output wire [5:0]  link_addr,
    output wire [31:0] link_wdata,
    input  wire        link_ack,
    input  wire [31:0] link_rdata
);

    localparam [5:0] ADDR_STATUS = 6'h02;

    // ---------------------------------------------------------------- synchronizers
    wire ack_seen;
    wire core_running;

    fde_sync2 u_sync_ack (
        .clk (clk_cfg),
        .d   (link_ack),
        .q   (ack_seen)
    );

    fde_sync2 u_sync_core_reset (
        .clk (clk_cfg),
        .d   (core_reset_n),
        .q   (core_running)
    );

    // ---------------------------------------------------------------- handshake
    reg        request;
    reg        acknowledge;
    reg        core_reset_flag;
    reg        hold_we;
    reg [5:0]  hold_addr;
    reg [31:0] hold_wdata;
    reg [31:0] read_data;

    wire accept      = cfg_req & ~request & ~acknowledge & ~ack_seen & core_running;
    wire abandon     = request & ~core_running;
    wire complete    = request & core_running & ack_seen;
    wire status_hit  = (hold_addr == ADDR_STATUS);
    wire flag_clear  = complete & hold_we & status_hit & hold_wdata[0];

    always @(posedge clk_cfg) begin
        if (reset) begin
            request     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (accept)
                request <= 1'b1;
            else if (abandon | complete)
                request <= 1'b0;

            if (abandon | complete)
                acknowledge <= 1'b1;
            else if (~cfg_req)
                acknowledge <= 1'b0;
        end
    end

    // Held data stays stable from the request until the core acknowledges.
    always @(posedge clk_cfg) begin
        if (accept) begin
            hold_we    <= cfg_we;
            hold_addr  <= cfg_addr;
            hold_wdata <= cfg_wdata;
        end
    end

    always @(posedge clk_cfg) begin
        if (abandon)
            read_data <= 32'd0;
        else if (complete)
            read_data <= {link_rdata[31:1], link_rdata[0] | (status_hit & core_reset_flag)};
    end

    // ---------------------------------------------------------------- core reset flag
    // The flag is set for as long as the core is seen in reset, so a clear that
    // meets a core reset leaves it set.
    always @(posedge clk_cfg) begin
        if (reset)
            core_reset_flag <= 1'b1;
        else if (~core_running)
            core_reset_flag <= 1'b1;
        else if (flag_clear)
            core_reset_flag <= 1'b0;
    end

    // ---------------------------------------------------------------- outputs
    assign cfg_ack    = acknowledge;
    assign cfg_rdata  = read_data;
    assign link_req   = request;
    assign link_we    = hold_we;
    assign link_addr  = hold_addr;
    assign link_wdata = hold_wdata;

endmodule
