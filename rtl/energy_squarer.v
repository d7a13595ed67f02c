// Squarer of a 28-bit magnitude in two stages, with a tag carried alongside.
// The partial products of the low 27 bits, each cross product counted once
// and one place higher, form 27 rows, and rows i and i + 14 never overlap, so
// they make 14 rows. The first stage compresses them to four rows with four
// levels of 3:2 compressors, and the second stage takes two more levels and
// the one carry-propagate add. Bit 27 is set only for 2^27, whose low bits
// are all zero, so it goes straight to bit 54 of the square.
module energy_squarer #(
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 clear,
    input  wire                 in_valid,
    input  wire [27:0]          in_value,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output reg                  out_valid,
    output reg  [54:0]          out_square,
    output reg  [TAG_WIDTH-1:0] out_tag
);

    // The square of the low 27 bits is below 2^54, so every row and every
    // sum is taken modulo 2^54.
    wire [26:0] low = in_value[26:0];

    // Row i holds low[i] * 2^(2i) and low[i] * low[j] * 2^(i+j+1) for j > i
    wire [53:0] single [0:26];

    genvar i;
    generate
        for (i = 0; i < 27; i = i + 1) begin : g_row
            wire [53:0] higher = {27'd0, low} >> (i + 1);
            assign single[i] = low[i] ? ((higher << (2 * i + 2)) | (54'd1 << (2 * i))) : 54'd0;
        end
    endgenerate

    wire [53:0] row [0:13];

    generate
        for (i = 0; i < 13; i = i + 1) begin : g_pair
            assign row[i] = single[i] | single[i + 14];
        end
    endgenerate

    assign row[13] = single[13];

    // 3:2 compressor on whole rows, carry shifted into place
    function [107:0] compress;
        input [53:0] x;
        input [53:0] y;
        input [53:0] z;
        reg   [53:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            compress = {majority[52:0], 1'b0, x ^ y ^ z};
        end
    endfunction

    // fourteen rows to ten
    wire [107:0] level_1a = compress(row[0], row[1], row[2]);
    wire [107:0] level_1b = compress(row[3], row[4], row[5]);
    wire [107:0] level_1c = compress(row[6], row[7], row[8]);
    wire [107:0] level_1d = compress(row[9], row[10], row[11]);

    // ten to seven
    wire [107:0] level_2a = compress(level_1a[53:0], level_1a[107:54], level_1b[53:0]);
    wire [107:0] level_2b = compress(level_1b[107:54], level_1c[53:0], level_1c[107:54]);
    wire [107:0] level_2c = compress(level_1d[53:0], level_1d[107:54], row[12]);

    // seven to five, five to four
    wire [107:0] level_3a = compress(level_2a[53:0], level_2a[107:54], level_2b[53:0]);
    wire [107:0] level_3b = compress(level_2b[107:54], level_2c[53:0], level_2c[107:54]);
    wire [107:0] level_4  = compress(level_3a[53:0], level_3a[107:54], level_3b[53:0]);

    // Four rows, each kept only over the bits that can be set
    reg                 product_valid;
    reg [TAG_WIDTH-1:0] product_tag;
    reg                 top;
    reg [53:0]          partial_sum;
    reg [50:6]          partial_carry;
    reg [53:19]         partial_late;
    reg [40:26]         partial_row;

    always @(posedge clk) begin
        if (clear)
            product_valid <= 1'b0;
        else
            product_valid <= in_valid;
    end

    always @(posedge clk) begin
        product_tag   <= in_tag;
        top           <= in_value[27];
        partial_sum   <= level_4[53:0];
        partial_carry <= level_4[104:60];
        partial_late  <= level_3b[107:73];
        partial_row   <= row[13][40:26];
    end

    // four rows to two, then the add
    wire [107:0] level_5 = compress(partial_sum, {3'd0, partial_carry, 6'd0}, {partial_late, 19'd0});
    wire [107:0] level_6 = compress(level_5[53:0], level_5[107:54], {13'd0, partial_row, 26'd0});
    wire [53:0]  total   = level_6[53:0] + level_6[107:54];

    always @(posedge clk) begin
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= product_valid;
    end

    always @(posedge clk) begin
        out_tag    <= product_tag;
        out_square <= {top, total};
    end

endmodule
