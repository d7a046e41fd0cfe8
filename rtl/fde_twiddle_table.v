// ============================================================================
// fde_twiddle_table.v
// Quarter-wave twiddle bank and Booth recoding
// ============================================================================

module fde_twiddle_table (
    input  wire        clk,
    input  wire        inverse,
    input  wire        read_en,
    input  wire [9:0]  angle,
    input  wire        unity,
    input  wire        update_read,
    input  wire        update_write,
    input  wire [7:0]  update_addr,
    input  wire [31:0] update_data,
    output reg  [47:0] twiddle
);

    // ------------------------------------------------------------------------
    // Bank access
    // ------------------------------------------------------------------------

    wire        bank_en;
    wire [6:0]  bank_addr;
    wire [63:0] bank_wr_data;
    wire [63:0] bank_rd_data;

    // An entry is written by read-modify-write, because the bank has no
    // write mask and holds two entries a word.
    assign bank_en      = read_en | update_read | update_write;
    assign bank_addr    = (update_read | update_write) ? update_addr[7:1] : angle[7:1];
    assign bank_wr_data = update_addr[0] ? {update_data, bank_rd_data[31:0]} : {bank_rd_data[63:32], update_data};

    fde_sram_sp_128x64 u_bank (
        .clk     (clk),
        .en      (bank_en),
        .we      (update_write),
        .addr    (bank_addr),
        .wr_data (bank_wr_data),
        .rd_data (bank_rd_data)
    );

    reg       lane;
    reg [1:0] quadrant;
    reg       unity_hold;

    always @(posedge clk) begin
        lane       <= angle[0];
        quadrant   <= angle[9:8];
        unity_hold <= unity;
    end

    // ------------------------------------------------------------------------
    // Quarter-wave reconstruction
    // ------------------------------------------------------------------------

    wire [31:0] entry;
    wire [15:0] table_cos;
    wire [15:0] table_sin;
    wire [15:0] cos_value;
    wire [15:0] sin_value;
    wire        cos_negate;
    wire        sin_negate;

    assign entry     = lane ? bank_rd_data[63:32] : bank_rd_data[31:0];
    assign table_cos = entry[15:0];
    assign table_sin = entry[31:16];

    // Quadrants 0 to 3 give (C, S), (-S, C), (-C, -S), (S, -C). The radix-2
    // pass multiplies its second sum by exactly one.
    assign cos_value  = unity_hold ? 16'h4000 : (quadrant[0] ? table_sin : table_cos);
    assign sin_value  = unity_hold ? 16'h0000 : (quadrant[0] ? table_cos : table_sin);
    assign cos_negate = ~unity_hold & (quadrant[0] ^ quadrant[1]);
    assign sin_negate = ~unity_hold & (quadrant[1] ^ inverse);

    // ------------------------------------------------------------------------
    // Booth recoding
    // ------------------------------------------------------------------------

    wire [7:0] cos_one;
    wire [7:0] cos_two;
    wire [7:0] cos_neg;
    wire [7:0] sin_one;
    wire [7:0] sin_two;
    wire [7:0] sin_neg;

    fde_booth_encoder u_cos (
        .value  (cos_value),
        .negate (cos_negate),
        .one    (cos_one),
        .two    (cos_two),
        .neg    (cos_neg)
    );

    fde_booth_encoder u_sin (
        .value  (sin_value),
        .negate (sin_negate),
        .one    (sin_one),
        .two    (sin_two),
        .neg    (sin_neg)
    );

    always @(posedge clk) begin
        twiddle <= {sin_neg, sin_two, sin_one, cos_neg, cos_two, cos_one};
    end

endmodule
