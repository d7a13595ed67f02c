// Non-restoring divider giving a 16-bit quotient, one bit a cycle. The
// divisor must stay unchanged from the cycle after start until done.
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
    // saturated. Otherwise steps 1 to 16 give the quotient.
    //
    // The remainder is signed and never restored: after a step that did not
    // fit, the next step adds the divisor instead of subtracting it. Each step
    // is then one add whose direction comes from a register, and its
    // quotient bit is the restoring divider's bit.
    reg             busy;
    reg [4:0]       count;
    reg [WIDTH:0]   remainder;
    reg [16:0]      low_bits;

    wire             subtract = !remainder[WIDTH];
    wire [WIDTH:0]   shifted  = {remainder[WIDTH-1:0], low_bits[16]};
    wire [WIDTH:0]   addend   = subtract ? ~{1'b0, divisor} : {1'b0, divisor};
    wire [WIDTH:0]   trial    = shifted + addend + {{WIDTH{1'b0}}, subtract};
    wire             fits     = !trial[WIDTH];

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
            remainder <= {2'b00, dividend_high[WIDTH-1:1]};
            low_bits  <= {dividend_high[0], dividend_low};
            quotient  <= 16'd0;
        end else if (busy) begin
            low_bits  <= {low_bits[15:0], 1'b0};
            quotient  <= {quotient[14:0], fits};
            remainder <= trial;
        end
    end

endmodule
