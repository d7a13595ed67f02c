// Derotator: removes the predicted Doppler ramp from the window samples. The NCO
// steps with the window requests and its top ten phase bits travel with each
// request, so the rotation needs no knowledge of the read latency. A sample is first
// turned by the phase's quadrant, exactly in 17 bits, and then by the first-quadrant
// angle, whose sine and cosine are two reads of one table.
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
    wire signed [16:0] sample_i = {in_i[15], in_i};
    wire signed [16:0] sample_q = {in_q[15], in_q};
    reg  signed [16:0] turned_i_next;
    reg  signed [16:0] turned_q_next;

    always @(*) begin
        case (in_phase[9:8])
            2'd0: begin
                turned_i_next = sample_i;
                turned_q_next = sample_q;
            end
            2'd1: begin
                turned_i_next = sample_q;
                turned_q_next = -sample_i;
            end
            2'd2: begin
                turned_i_next = -sample_i;
                turned_q_next = -sample_q;
            end
            default: begin
                turned_i_next = -sample_q;
                turned_q_next = sample_i;
            end
        endcase
    end

    // stage 1
    reg                  valid_1;
    reg [SIDE_WIDTH-1:0] side_1;
    reg signed [16:0]    turned_i;
    reg signed [16:0]    turned_q;
    reg [14:0]           table_a;
    reg [14:0]           table_b;

    always @(posedge clk) begin
        turned_i <= turned_i_next;
        turned_q <= turned_q_next;
        table_a  <= table_a_next;
        table_b  <= table_b_next;
        side_1   <= in_side;
    end

    // The 17 x 15 products are split at bit 8 of the table value, so that each
    // multiplier stage holds half of the work.
    wire signed [8:0] a_low  = {1'b0, table_a[7:0]};
    wire signed [7:0] a_high = {1'b0, table_a[14:8]};
    wire signed [8:0] b_low  = {1'b0, table_b[7:0]};
    wire signed [7:0] b_high = {1'b0, table_b[14:8]};

    wire signed [23:0] ib_low_next  = turned_i * b_low;
    wire signed [22:0] ib_high_next = turned_i * b_high;
    wire signed [23:0] qa_low_next  = turned_q * a_low;
    wire signed [22:0] qa_high_next = turned_q * a_high;
    wire signed [23:0] qb_low_next  = turned_q * b_low;
    wire signed [22:0] qb_high_next = turned_q * b_high;
    wire signed [23:0] ia_low_next  = turned_i * a_low;
    wire signed [22:0] ia_high_next = turned_i * a_high;

    // stage 2
    reg                  valid_2;
    reg [SIDE_WIDTH-1:0] side_2;
    reg signed [23:0]    ib_low;
    reg signed [22:0]    ib_high;
    reg signed [23:0]    qa_low;
    reg signed [22:0]    qa_high;
    reg signed [23:0]    qb_low;
    reg signed [22:0]    qb_high;
    reg signed [23:0]    ia_low;
    reg signed [22:0]    ia_high;

    always @(posedge clk) begin
        ib_low  <= ib_low_next;
        ib_high <= ib_high_next;
        qa_low  <= qa_low_next;
        qa_high <= qa_high_next;
        qb_low  <= qb_low_next;
        qb_high <= qb_high_next;
        ia_low  <= ia_low_next;
        ia_high <= ia_high_next;
        side_2  <= side_1;
    end

    // sums with rounding: y = (sum + 2^14) >>> 15
    wire signed [32:0] round_half = 33'sd16384;
    wire signed [32:0] sum_i = ((ib_high + qa_high) <<< 8) + ib_low + qa_low + round_half;
    wire signed [32:0] sum_q = ((qb_high - ia_high) <<< 8) + qb_low - ia_low + round_half;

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
