// Two signed samples times four radix-4 Booth digits each, given as
// {negative, two, one}, summed and left in carry-save form: sum + carry equals
// a x A + b x B modulo 2^WIDTH. The +1 of a negated row sits in a free low bit
// of the next row of the same product, so eight rows and one short row go
// through four levels of 3:2 compressors and no carry propagates.
module booth_product #(
    parameter SAMPLE_WIDTH = 17,
    parameter WIDTH        = 26
) (
    input  wire [SAMPLE_WIDTH-1:0] sample_a,
    input  wire [11:0]             digits_a,
    input  wire [SAMPLE_WIDTH-1:0] sample_b,
    input  wire [11:0]             digits_b,
    output wire [WIDTH-1:0]        sum,
    output wire [WIDTH-1:0]        carry
);

    // partial product rows: sample a in rows 0 to 3, sample b in rows 4 to 7
    wire [9*WIDTH-1:0] rows;

    genvar p;
    genvar k;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_product
            wire [SAMPLE_WIDTH-1:0] sample = p == 0 ? sample_a : sample_b;
            wire [11:0]             digits = p == 0 ? digits_a : digits_b;

            for (k = 0; k < 4; k = k + 1) begin : g_digit
                wire                  one           = digits[3*k];
                wire                  two           = digits[3*k+1];
                wire                  negative      = digits[3*k+2];
                wire [SAMPLE_WIDTH:0] chosen        = one ? {sample[SAMPLE_WIDTH-1], sample} : (two ? {sample, 1'b0} : {(SAMPLE_WIDTH+1){1'b0}});
                wire [SAMPLE_WIDTH:0] signed_chosen = negative ? ~chosen : chosen;
                wire [WIDTH-1:0]      extended      = {{(WIDTH-SAMPLE_WIDTH-1){signed_chosen[SAMPLE_WIDTH]}}, signed_chosen};

                if (k == 0) begin : g_first
                    assign rows[WIDTH*(4*p+k) +: WIDTH] = extended;
                end else begin : g_next
                    assign rows[WIDTH*(4*p+k) +: WIDTH] = (extended << (2 * k)) | ({{(WIDTH-1){1'b0}}, digits[3*k-1]} << (2 * k - 2));
                end
            end
        end
    endgenerate

    // the +1 of each product's last row
    wire last_a = digits_a[11];
    wire last_b = digits_b[11];

    assign rows[WIDTH*8 +: WIDTH] = {{(WIDTH-2){1'b0}}, last_a & last_b, last_a ^ last_b} << 6;

    // 3:2 compressor on whole rows, carry shifted into place
    function [2*WIDTH-1:0] compress;
        input [WIDTH-1:0] x;
        input [WIDTH-1:0] y;
        input [WIDTH-1:0] z;
        reg   [WIDTH-1:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            compress = {majority[WIDTH-2:0], 1'b0, x ^ y ^ z};
        end
    endfunction

    // nine rows to six
    wire [2*WIDTH-1:0] level_1a = compress(rows[0*WIDTH +: WIDTH], rows[1*WIDTH +: WIDTH], rows[2*WIDTH +: WIDTH]);
    wire [2*WIDTH-1:0] level_1b = compress(rows[3*WIDTH +: WIDTH], rows[4*WIDTH +: WIDTH], rows[5*WIDTH +: WIDTH]);
    wire [2*WIDTH-1:0] level_1c = compress(rows[6*WIDTH +: WIDTH], rows[7*WIDTH +: WIDTH], rows[8*WIDTH +: WIDTH]);

    // six to four
    wire [2*WIDTH-1:0] level_2a = compress(level_1a[WIDTH-1:0], level_1a[2*WIDTH-1:WIDTH], level_1b[WIDTH-1:0]);
    wire [2*WIDTH-1:0] level_2b = compress(level_1b[2*WIDTH-1:WIDTH], level_1c[WIDTH-1:0], level_1c[2*WIDTH-1:WIDTH]);

    // four to three, three to two
    wire [2*WIDTH-1:0] level_3 = compress(level_2a[WIDTH-1:0], level_2a[2*WIDTH-1:WIDTH], level_2b[WIDTH-1:0]);
    wire [2*WIDTH-1:0] level_4 = compress(level_3[WIDTH-1:0], level_3[2*WIDTH-1:WIDTH], level_2b[2*WIDTH-1:WIDTH]);

    assign sum   = level_4[WIDTH-1:0];
    assign carry = level_4[2*WIDTH-1:WIDTH];

endmodule
