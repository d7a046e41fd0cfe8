// ============================================================================
// fde_addr_gen.v
// Bank rows, crossbar selects and twiddle angles of a group
// ============================================================================

module fde_addr_gen (
    input  wire [3:0]  log2n,
    input  wire        inverse,
    input  wire        radix2,
    input  wire        lane_pairs,
    input  wire [3:0]  group_bit,
    input  wire [3:0]  stride_log,
    input  wire [3:0]  angle_shift,
    input  wire [9:0]  base,
    input  wire        phase,
    output wire [27:0] row,
    output wire [11:0] read_select,
    output wire [23:0] write_select,
    output wire [8:0]  angle_first,
    output wire [8:0]  angle_second
);

    // A group is the four words that differ in word bits group_bit - 1 and
    // group_bit. The two bits have opposite parity, so each word of the group
    // sits in its own bank. Index u of a word in its group is those two bits.

    wire [1:0] bank_base;
    wire [6:0] row_base;

    fde_bank_map u_bank_map (
        .address (base),
        .bank    (bank_base),
        .row     (row_base)
    );

    wire [8:0] low_bit;
    wire [8:0] high_bit;
    wire       straight;

    assign low_bit  = 9'd1 << (group_bit - 4'd1);
    assign high_bit = low_bit << 1;
    assign straight = group_bit[0];

    // ------------------------------------------------------------------------
    // Rows and write sources by bank
    // ------------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] INDEX = bank;

            wire [1:0] offset;
            wire [1:0] unit;
            wire [8:0] word;

            assign offset = INDEX ^ bank_base;
            assign unit   = straight ? offset : {offset[0], offset[1]};
            assign word   = base[9:1] | ({9{unit[0]}} & low_bit) | ({9{unit[1]}} & high_bit);

            assign row[7 * bank + 6:7 * bank] = word[8:2];

            // Lane pairs: lane 0 from the first butterfly, lane 1 from the
            // second. Otherwise each butterfly owns two whole words.
            assign write_select[6 * bank + 2:6 * bank]     = lane_pairs ? {1'b0, unit} : {unit[1], unit[0], 1'b0};
            assign write_select[6 * bank + 5:6 * bank + 3] = lane_pairs ? {1'b1, unit} : {unit[1], unit[0], 1'b1};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read selects by butterfly input
    // ------------------------------------------------------------------------

    genvar input_index;
    generate
        for (input_index = 0; input_index < 4; input_index = input_index + 1) begin : g_input
            localparam [1:0] POSITION = input_index;

            wire [1:0] position;
            wire [1:0] unit;
            wire       lane;
            wire [1:0] bank_offset;

            assign position    = POSITION;
            assign unit        = lane_pairs ? position : (radix2 ? {phase, position[0]} : {phase, position[1]});
            assign lane        = lane_pairs ? phase : (radix2 ? position[1] : position[0]);
            assign bank_offset = straight ? unit : {unit[0], unit[1]};

            assign read_select[3 * input_index + 2:3 * input_index] = {bank_base ^ bank_offset, lane};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Twiddle angles
    // ------------------------------------------------------------------------

    function [9:0] digit_reverse;
        input [9:0] address;
        input [3:0] size_log;
        begin
            case (size_log)
                4'd6:    digit_reverse = {4'd0, address[1:0], address[3:2], address[5:4]};
                4'd7:    digit_reverse = {3'd0, address[0], address[2:1], address[4:3], address[6:5]};
                4'd8:    digit_reverse = {2'd0, address[1:0], address[3:2], address[5:4], address[7:6]};
                4'd9:    digit_reverse = {1'd0, address[0], address[2:1], address[4:3], address[6:5], address[8:7]};
                default: digit_reverse = {address[1:0], address[3:2], address[5:4], address[7:6], address[9:8]};
            endcase
        end
    endfunction

    wire [9:0] address_first;
    wire [9:0] address_second;
    wire [9:0] logical_first;
    wire [9:0] logical_second;
    wire [9:0] stride_mask;
    wire [9:0] shifted_first;
    wire [9:0] shifted_second;

    assign address_first  = lane_pairs ? {base[9:1], phase} : {base[9:3], phase, base[1:0]};
    assign address_second = {address_first[9:2], 1'b1, address_first[0]};

    // The inverse transform runs on logical addresses i held at physical
    // address drF^-1(i), so its angle comes from drF of the physical address.
    assign logical_first  = inverse ? digit_reverse(address_first, log2n) : address_first;
    assign logical_second = inverse ? digit_reverse(address_second, log2n) : address_second;

    assign stride_mask    = ~(10'h3ff << stride_log);
    assign shifted_first  = (logical_first & stride_mask) << angle_shift;
    assign shifted_second = (logical_second & stride_mask) << angle_shift;

    assign angle_first  = shifted_first[8:0];
    assign angle_second = shifted_second[8:0];

endmodule
