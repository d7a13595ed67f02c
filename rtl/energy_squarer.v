// Squarer of a 28-bit magnitude in two stages, with a tag carried alongside.
// The magnitude is cut into four 7-bit digits; the first stage forms their ten
// products and the second adds them as four rows whose products never overlap.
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

    wire [6:0] digit0 = in_value[6:0];
    wire [6:0] digit1 = in_value[13:7];
    wire [6:0] digit2 = in_value[20:14];
    wire [6:0] digit3 = in_value[27:21];

    wire [13:0] square0 = digit0 * digit0;
    wire [13:0] square1 = digit1 * digit1;
    wire [13:0] square2 = digit2 * digit2;
    wire [13:0] square3 = digit3 * digit3;
    wire [13:0] cross01 = digit0 * digit1;
    wire [13:0] cross02 = digit0 * digit2;
    wire [13:0] cross03 = digit0 * digit3;
    wire [13:0] cross12 = digit1 * digit2;
    wire [13:0] cross13 = digit1 * digit3;
    wire [13:0] cross23 = digit2 * digit3;

    // digit products
    reg                 product_valid;
    reg [TAG_WIDTH-1:0] product_tag;
    reg [55:0]          squares;
    reg [49:0]          row_near;
    reg [42:0]          row_far;
    reg [13:0]          outer;

    always @(posedge clk) begin
        if (clear)
            product_valid <= 1'b0;
        else
            product_valid <= in_valid;
    end

    // A cross product d_i * d_j counts twice, so it sits one place higher
    always @(posedge clk) begin
        product_tag <= in_tag;
        squares     <= {square3, square2, square1, square0};
        row_near    <= {cross23, cross12, cross01, 8'd0};
        row_far     <= {cross13, cross02, 15'd0};
        outer       <= cross03;
    end

    // row sum; the square is at most 2^54
    always @(posedge clk) begin
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= product_valid;
    end

    wire [55:0] square_sum = squares + {6'd0, row_near} + {13'd0, row_far} + {20'd0, outer, 22'd0};

    always @(posedge clk) begin
        out_tag    <= product_tag;
        out_square <= square_sum[54:0];
    end

endmodule
