// One lag lane: y * conj(r) accumulated over a pass, then held for the SINR unit.
// Products are registered and then summed into the 34-bit accumulators, and the
// last sum of a pass is copied to the holding bank one cycle later. Both banks run
// on gated clocks, so they move only while the pass runs and once at its end.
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

    // products
    wire [24:0] product_ii_next;
    wire [24:0] product_qq_next;
    wire [24:0] product_qi_next;
    wire [24:0] product_iq_next;

    booth_product u_product_ii (
        .sample  (sample_i),
        .digits  (replica_i_digits),
        .product (product_ii_next)
    );

    booth_product u_product_qq (
        .sample  (sample_q),
        .digits  (replica_q_digits),
        .product (product_qq_next)
    );

    booth_product u_product_qi (
        .sample  (sample_q),
        .digits  (replica_i_digits),
        .product (product_qi_next)
    );

    booth_product u_product_iq (
        .sample  (sample_i),
        .digits  (replica_q_digits),
        .product (product_iq_next)
    );

    reg signed [24:0] product_ii;
    reg signed [24:0] product_qq;
    reg signed [24:0] product_qi;
    reg signed [24:0] product_iq;

    always @(posedge clk) begin
        product_ii <= product_ii_next;
        product_qq <= product_qq_next;
        product_qi <= product_qi_next;
        product_iq <= product_iq_next;
    end

    // step controls
    reg product_valid;
    reg product_first;
    reg product_last;
    reg sum_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
            sum_last      <= 1'b0;
        end else begin
            product_valid <= step_valid;
            product_first <= step_first;
            product_last  <= step_last;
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
        accumulator_i <= base_i + product_ii + product_qq;
        accumulator_q <= base_q + product_qi - product_iq;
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
