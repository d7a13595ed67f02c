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

    // Accumulate in two halves, the low half and its carry in the step's
    // cycle and the high half in the next, so that no add spans the whole
    // word. The sequencer reads the corrections for a prediction no earlier
    // than three cycles after the high half is written.
    reg        step_high;
    reg        delay_carry;
    reg        rate_carry;

    wire [27:0] delay_low0 = {1'b0, delay_correction0[26:0]} + {1'b0, delay_step[26:0]};
    wire [27:0] delay_low1 = {1'b0, delay_correction1[26:0]} + {1'b0, delay_step[26:0]};
    wire [16:0] rate_low0  = {1'b0, rate_correction0[15:0]} + {1'b0, rate_step[15:0]};
    wire [16:0] rate_low1  = {1'b0, rate_correction1[15:0]} + {1'b0, rate_step[15:0]};

    always @(posedge clk) begin
        if (step) begin
            delay_carry <= step_group ? delay_low1[27] : delay_low0[27];
            rate_carry  <= step_group ? rate_low1[16] : rate_low0[16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step_high         <= 1'b0;
            delay_correction0 <= 53'd0;
            delay_correction1 <= 53'd0;
            rate_correction0  <= 32'd0;
            rate_correction1  <= 32'd0;
        end else begin
            step_high <= step;
            if (step && step_group) begin
                delay_correction1[26:0] <= delay_low1[26:0];
                rate_correction1[15:0]  <= rate_low1[15:0];
            end
            if (step && !step_group) begin
                delay_correction0[26:0] <= delay_low0[26:0];
                rate_correction0[15:0]  <= rate_low0[15:0];
            end
            if (step_high && step_group) begin
                delay_correction1[52:27] <= delay_correction1[52:27] + delay_step[52:27] + {25'd0, delay_carry};
                rate_correction1[31:16]  <= rate_correction1[31:16] + rate_step[31:16] + {15'd0, rate_carry};
            end
            if (step_high && !step_group) begin
                delay_correction0[52:27] <= delay_correction0[52:27] + delay_step[52:27] + {25'd0, delay_carry};
                rate_correction0[31:16]  <= rate_correction0[31:16] + rate_step[31:16] + {15'd0, rate_carry};
            end
        end
    end

endmodule
