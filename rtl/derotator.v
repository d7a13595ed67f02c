// Derotator: removes the predicted Doppler ramp from the window samples. The NCO
// steps with the window requests and its top ten phase bits travel with each
// request, so the rotation needs no knowledge of the read latency. A sample is
// turned by the phase's quadrant and by the first-quadrant angle, whose sine and
// cosine are two reads of one table. The multipliers end in carry-save form at
// stage 2, and stage 3 adds the rows and rounds.
module derotator #(
    parameter SIDE_WIDTH = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  clear,

    // NCO, stepped with the requests
    input  wire                  nco_start,
    input  wire [31:0]           doppler,
    input  wire [31:0]           doppler_rate,
    input  wire                  nco_advance,
    input  wire                  nco_save,
    input  wire                  nco_restore,
    output wire [9:0]            nco_phase,

    // samples, three cycles from in to out
    input  wire                  in_valid,
    input  wire [15:0]           in_i,
    input  wire [15:0]           in_q,
    input  wire [9:0]            in_phase,
    input  wire [SIDE_WIDTH-1:0] in_side,
    output reg                   out_valid,
    output reg  [16:0]           out_i,
    output reg  [16:0]           out_q,
    output reg  [SIDE_WIDTH-1:0] out_side,
    output wire                  busy
);

    nco u_nco (
        .clk          (clk),
        .start        (nco_start),
        .doppler      (doppler),
        .doppler_rate (doppler_rate),
        .advance      (nco_advance),
        .save         (nco_save),
        .restore      (nco_restore),
        .phase_index  (nco_phase)
    );

    // table reads: A = T[i] and B = T[255 - i]
    wire [14:0] table_a_next;
    wire [14:0] table_b_next;

    sine_table u_table_a (
        .index (in_phase[7:0]),
        .value (table_a_next)
    );

    sine_table u_table_b (
        .index (~in_phase[7:0]),
        .value (table_b_next)
    );

    // quarter turns
    // Phase quadrants 1 and 3 swap I and Q, and the signs of the turn are kept
    // apart and applied to the table's Booth digits, so no sample is negated.
    wire [1:0] quadrant = in_phase[9:8];

    // stage 1
    reg                  valid_1;
    reg [SIDE_WIDTH-1:0] side_1;
    reg [15:0]           turned_i;
    reg [15:0]           turned_q;
    reg                  minus_i;
    reg                  minus_q;
    reg [14:0]           table_a;
    reg [14:0]           table_b;

    always @(posedge clk) begin
        turned_i <= quadrant[0] ? in_q : in_i;
        turned_q <= quadrant[0] ? in_i : in_q;
        minus_i  <= quadrant[1];
        minus_q  <= quadrant[1] ^ quadrant[0];
        table_a  <= table_a_next;
        table_b  <= table_b_next;
        side_1   <= in_side;
    end

    // Booth digits of the table values, each set with the sign of its product
    // y_i = (+-turned_i) B + (+-turned_q) A and y_q = (+-turned_q) B - (+-turned_i) A
    wire [23:0] a_digits;
    wire [23:0] b_digits;
    wire [23:0] negative_bits = 24'b100_100_100_100_100_100_100_100;

    booth_digits #(
        .WIDTH (16)
    ) u_a_digits (
        .value  ({1'b0, table_a}),
        .digits (a_digits)
    );

    booth_digits #(
        .WIDTH (16)
    ) u_b_digits (
        .value  ({1'b0, table_b}),
        .digits (b_digits)
    );

    wire [23:0] ib_digits = b_digits ^ (negative_bits & {24{minus_i}});
    wire [23:0] qa_digits = a_digits ^ (negative_bits & {24{minus_q}});
    wire [23:0] qb_digits = b_digits ^ (negative_bits & {24{minus_q}});
    wire [23:0] ia_digits = a_digits ^ (negative_bits & {24{!minus_i}});

    // Each sum is taken in two halves of the table's digits, low (digits 0 to 3)
    // and high (digits 4 to 7, worth 256 times as much), each in carry-save form.
    // Every bit of a low half's rows from bit 26 up equals bit 26, so the rows
    // are kept in 27 bits and sign-extended to 32. The high half is needed only
    // modulo 2^24.
    wire [26:0] i_low_sum_next;
    wire [26:0] i_low_carry_next;
    wire [23:0] i_high_sum_next;
    wire [23:0] i_high_carry_next;
    wire [26:0] q_low_sum_next;
    wire [26:0] q_low_carry_next;
    wire [23:0] q_high_sum_next;
    wire [23:0] q_high_carry_next;

    booth_product #(
        .SAMPLE_WIDTH (16),
        .WIDTH        (27)
    ) u_i_low (
        .sample_a (turned_i),
        .digits_a (ib_digits[11:0]),
        .sample_b (turned_q),
        .digits_b (qa_digits[11:0]),
        .sum      (i_low_sum_next),
        .carry    (i_low_carry_next)
    );

    booth_product #(
        .SAMPLE_WIDTH (16),
        .WIDTH        (24)
    ) u_i_high (
        .sample_a (turned_i),
        .digits_a (ib_digits[23:12]),
        .sample_b (turned_q),
        .digits_b (qa_digits[23:12]),
        .sum      (i_high_sum_next),
        .carry    (i_high_carry_next)
    );

    booth_product #(
        .SAMPLE_WIDTH (16),
        .WIDTH        (27)
    ) u_q_low (
        .sample_a (turned_q),
        .digits_a (qb_digits[11:0]),
        .sample_b (turned_i),
        .digits_b (ia_digits[11:0]),
        .sum      (q_low_sum_next),
        .carry    (q_low_carry_next)
    );

    booth_product #(
        .SAMPLE_WIDTH (16),
        .WIDTH        (24)
    ) u_q_high (
        .sample_a (turned_q),
        .digits_a (qb_digits[23:12]),
        .sample_b (turned_i),
        .digits_b (ia_digits[23:12]),
        .sum      (q_high_sum_next),
        .carry    (q_high_carry_next)
    );

    // stage 2, without the carry rows' bit 0, which is always 0
    reg                  valid_2;
    reg [SIDE_WIDTH-1:0] side_2;
    reg [26:0]           i_low_sum;
    reg [26:1]           i_low_carry;
    reg [23:0]           i_high_sum;
    reg [23:1]           i_high_carry;
    reg [26:0]           q_low_sum;
    reg [26:1]           q_low_carry;
    reg [23:0]           q_high_sum;
    reg [23:1]           q_high_carry;

    always @(posedge clk) begin
        i_low_sum    <= i_low_sum_next;
        i_low_carry  <= i_low_carry_next[26:1];
        i_high_sum   <= i_high_sum_next;
        i_high_carry <= i_high_carry_next[23:1];
        q_low_sum    <= q_low_sum_next;
        q_low_carry  <= q_low_carry_next[26:1];
        q_high_sum   <= q_high_sum_next;
        q_high_carry <= q_high_carry_next[23:1];
        side_2       <= side_1;
    end

    // sums with rounding: y = (sum + 2^14) >>> 15, taken modulo 2^32
    wire [31:0] round_half = 32'd16384;
    wire [31:0] sum_i = {{5{i_low_sum[26]}}, i_low_sum} + {{5{i_low_carry[26]}}, i_low_carry, 1'b0}
                      + {i_high_sum, 8'd0} + {i_high_carry, 9'd0} + round_half;
    wire [31:0] sum_q = {{5{q_low_sum[26]}}, q_low_sum} + {{5{q_low_carry[26]}}, q_low_carry, 1'b0}
                      + {q_high_sum, 8'd0} + {q_high_carry, 9'd0} + round_half;

    // stage 3
    always @(posedge clk) begin
        out_i    <= sum_i[31:15];
        out_q    <= sum_q[31:15];
        out_side <= side_2;
    end

    // valid pipeline
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            out_valid <= valid_2;
        end
    end

    assign busy = valid_1 || valid_2 || out_valid;

endmodule
