// Radix-4 Booth digits of a signed value, each as {negative, two, one}
module booth_digits #(
    parameter WIDTH = 8
) (
    input  wire [WIDTH-1:0]     value,
    output wire [3*WIDTH/2-1:0] digits
);

    wire [WIDTH:0] bits = {value, 1'b0};

    genvar k;
    generate
        for (k = 0; k < WIDTH / 2; k = k + 1) begin : g_digit
            wire low    = bits[2*k];
            wire middle = bits[2*k+1];
            wire high   = bits[2*k+2];

            assign digits[3*k]   = middle ^ low;
            assign digits[3*k+1] = (high && !middle && !low) || (!high && middle && low);
            assign digits[3*k+2] = high;
        end
    endgenerate

endmodule
