// Second-order loop filter of the two groups: delay and rate corrections
module loop_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        update,
    input  wire        group,
    input  wire [31:0] error,
    input  wire [3:0]  kp,
    input  wire [5:0]  ki,
    output reg  [52:0] delay_correction0,
    output reg  [52:0] delay_correction1,
    output reg  [31:0] rate_correction0,
    output reg  [31:0] rate_correction1
);

    // steps from the error, product sign extended before the shift
    wire signed [47:0] scaled_error = {error, 16'd0};
    wire signed [47:0] delay_shifted = scaled_error >>> kp;
    wire signed [47:0] rate_shifted  = scaled_error >>> ki;

    reg        step;
    reg        step_group;
    reg [52:0] delay_step;
    reg [31:0] rate_step;

    always @(posedge clk) begin
        if (!rst_n)
            step <= 1'b0;
        else
            step <= update;
    end

    always @(posedge clk) begin
        if (update) begin
            step_group <= group;
            delay_step <= {{5{delay_shifted[47]}}, delay_shifted};
            rate_step  <= rate_shifted[31:0];
        end
    end

    // accumulate
    always @(posedge clk) begin
        if (!rst_n) begin
            delay_correction0 <= 53'd0;
            delay_correction1 <= 53'd0;
            rate_correction0  <= 32'd0;
            rate_correction1  <= 32'd0;
        end else if (step) begin
            if (step_group) begin
                delay_correction1 <= delay_correction1 + delay_step;
                rate_correction1  <= rate_correction1 + rate_step;
            end else begin
                delay_correction0 <= delay_correction0 + delay_step;
                rate_correction0  <= rate_correction0 + rate_step;
            end
        end
    end

endmodule
