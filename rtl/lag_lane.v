// One lag lane: y * conj(r) accumulated over a pass, then held for the SINR unit.
// The Booth rows of each complex product's I and Q are compressed to carry-save
// form and registered, the carries are resolved in the next stage, and only the
// 34-bit add stays in the accumulator loop. The last sum of a pass is copied to
// the holding bank one cycle later. Both banks run on gated clocks, so they move
// only while the pass runs and once at its end.
module lag_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // operands and controls of one step
    input  wire        step_valid,
    input  wire        step_first,
    input  wire        step_last,
    input  wire [16:0] sample_i,
    input  wire [16:0] sample_q,
    input  wire [11:0] replica_i_digits,
    input  wire [11:0] replica_q_digits,

    output reg  [33:0] result_i,
    output reg  [33:0] result_q
);

    // pair products in carry-save form, I = ii + qq and Q = qi - iq
    // Q takes iq with the sign of each digit of r_q turned over.
    wire [11:0] minus_q_digits = replica_q_digits ^ 12'b100_100_100_100;
    wire [25:0] partial_i_sum_next;
    wire [25:0] partial_i_carry_next;
    wire [25:0] partial_q_sum_next;
    wire [25:0] partial_q_carry_next;

    booth_product #(
        .SAMPLE_WIDTH (17),
        .WIDTH        (26)
    ) u_product_i (
        .sample_a (sample_i),
        .digits_a (replica_i_digits),
        .sample_b (sample_q),
        .digits_b (replica_q_digits),
        .sum      (partial_i_sum_next),
        .carry    (partial_i_carry_next)
    );

    booth_product #(
        .SAMPLE_WIDTH (17),
        .WIDTH        (26)
    ) u_product_q (
        .sample_a (sample_q),
        .digits_a (replica_i_digits),
        .sample_b (sample_i),
        .digits_b (minus_q_digits),
        .sum      (partial_q_sum_next),
        .carry    (partial_q_carry_next)
    );

    // carry-save stage, without the carry rows' bit 0, which is always 0
    reg [25:0] partial_i_sum;
    reg [25:1] partial_i_carry;
    reg [25:0] partial_q_sum;
    reg [25:1] partial_q_carry;

    always @(posedge clk) begin
        partial_i_sum   <= partial_i_sum_next;
        partial_i_carry <= partial_i_carry_next[25:1];
        partial_q_sum   <= partial_q_sum_next;
        partial_q_carry <= partial_q_carry_next[25:1];
    end

    // resolved pair products, exact in 26 bits
    reg signed [25:0] product_i;
    reg signed [25:0] product_q;

    always @(posedge clk) begin
        product_i <= partial_i_sum + {partial_i_carry, 1'b0};
        product_q <= partial_q_sum + {partial_q_carry, 1'b0};
    end

    // step controls
    reg partial_valid;
    reg partial_first;
    reg partial_last;
    reg product_valid;
    reg product_first;
    reg product_last;
    reg sum_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
            sum_last      <= 1'b0;
        end else begin
            partial_valid <= step_valid;
            partial_first <= step_first;
            partial_last  <= step_last;
            product_valid <= partial_valid;
            product_first <= partial_first;
            product_last  <= partial_last;
            sum_last      <= product_valid && product_last;
        end
    end

    // accumulators
    wire accumulator_clk;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gclk        (accumulator_clk)
    );

    reg signed [33:0] accumulator_i;
    reg signed [33:0] accumulator_q;

    wire signed [33:0] base_i = product_first ? 34'sd0 : accumulator_i;
    wire signed [33:0] base_q = product_first ? 34'sd0 : accumulator_q;

    always @(posedge accumulator_clk) begin
        accumulator_i <= base_i + product_i;
        accumulator_q <= base_q + product_q;
    end

    // holding bank
    wire result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (sum_last),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        result_i <= accumulator_i;
        result_q <= accumulator_q;
    end

endmodule
