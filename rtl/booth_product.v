// Signed 17-bit sample times an 8-bit replica value given as four radix-4 Booth
// digits, each as {negative, two, one}. The digits are encoded once per pair of
// lanes, so the lane's first stage holds only the selection and the sum.
module booth_product (
    input  wire [16:0] sample,
    input  wire [11:0] digits,
    output wire [24:0] product
);

    wire signed [24:0] partial [0:3];
    wire [6:0]         corrections;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_digit
            wire        one      = digits[3*k];
            wire        two      = digits[3*k+1];
            wire        negative = digits[3*k+2];
            wire [18:0] chosen   = one ? {{2{sample[16]}}, sample} : (two ? {sample[16], sample, 1'b0} : 19'd0);
            wire [18:0] signed_chosen = negative ? ~chosen : chosen;
            wire signed [24:0] extended = {{6{signed_chosen[18]}}, signed_chosen};

            assign partial[k] = extended <<< (2 * k);
        end
    endgenerate

    // the +1 of each negated digit
    assign corrections = {digits[11], 1'b0, digits[8], 1'b0, digits[5], 1'b0, digits[2]};

    assign product = partial[0] + partial[1] + partial[2] + partial[3] + {18'd0, corrections};

endmodule
