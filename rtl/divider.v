// Restoring divider giving a 16-bit quotient, one bit a cycle. The divisor
// must stay unchanged from start until done.
module divider #(
    parameter WIDTH = 65
) (
    input  wire             clk,
    input  wire             clear,
    input  wire             start,
    input  wire [WIDTH-1:0] dividend_high,
    input  wire [15:0]      dividend_low,
    input  wire [WIDTH-1:0] divisor,
    output reg              done,
    output reg  [15:0]      quotient,
    output reg              saturated
);

    // The dividend is {dividend_high, dividend_low}. Step 0 shifts in the
    // last bit of dividend_high, so it tries dividend_high itself against the
    // divisor: if that fits, the quotient is 2^16 or more and shows as
    // saturated. Otherwise the remainder stays below the divisor through
    // steps 1 to 16, which give the quotient.
    reg             busy;
    reg [4:0]       count;
    reg [WIDTH-1:0] remainder;
    reg [16:0]      low_bits;

    wire [WIDTH:0] shifted = {remainder, low_bits[16]};
    wire [WIDTH:0] trial   = shifted - {1'b0, divisor};
    wire           fits    = !trial[WIDTH];

    always @(posedge clk) begin
        if (clear) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            saturated <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                saturated <= 1'b0;
                count     <= 5'd0;
            end else if (busy) begin
                count <= count + 5'd1;
                if ((count == 5'd0 && fits) || count == 5'd16) begin
                    busy      <= 1'b0;
                    done      <= 1'b1;
                    saturated <= (count == 5'd0);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, dividend_high[WIDTH-1:1]};
            low_bits  <= {dividend_high[0], dividend_low};
            quotient  <= 16'd0;
        end else if (busy) begin
            low_bits <= {low_bits[15:0], 1'b0};
            quotient <= {quotient[14:0], fits};
            if (fits)
                remainder <= trial[WIDTH-1:0];
            else
                remainder <= shifted[WIDTH-1:0];
        end
    end

endmodule
