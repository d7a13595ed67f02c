// SINR and parabolic fraction of one cell through one shared divider: first
// E[P] * N * 256 / noise_sum, then |num| * 2^15 / den. The peak search holds
// its outputs until antenna 3 of the next cell, long after the division ends,
// so they are read in place while the next cell's first antennas come in.
module sinr_result (
    input  wire        clk,
    input  wire        clear,
    input  wire        start,
    input  wire [6:0]  peak,
    input  wire [57:0] best,
    input  wire [57:0] below,
    input  wire [57:0] above,
    input  wire [59:0] window,
    input  wire [64:0] total,
    output reg         res_valid,
    output reg  [6:0]  res_peak,
    output reg  [16:0] res_fraction,
    output reg  [15:0] res_sinr,
    output reg         res_edge
);

    localparam IDLE       = 3'd0;
    localparam PRODUCT    = 3'd1;
    localparam SINR_START = 3'd2;
    localparam MAGNITUDE  = 3'd3;
    localparam SINR_WAIT  = 3'd4;
    localparam FRAC_START = 3'd5;
    localparam FRAC_WAIT  = 3'd6;

    reg [2:0] state;

    // E[P] * N, later the numerator and its magnitude; noise, later den
    reg [64:0] operand;
    reg [64:0] divisor;
    reg        negative;

    // N = 128 - excluded: 3 lags are excluded at an edge, 4 next to one, 5 elsewhere
    reg at_edge;
    reg near_edge;

    // E[P] * N from E[P] * 124: plus E[P] at an edge, minus E[P] away from one
    wire [64:0] best_wide      = {7'd0, best};
    wire [64:0] best_times_124 = (best_wide << 7) - (best_wide << 2);
    wire        subtract_best  = !at_edge && !near_edge;
    wire [64:0] correction     = subtract_best ? ~best_wide : (at_edge ? best_wide : 65'd0);

    wire [58:0] numerator = {1'b0, above} - {1'b0, below};
    wire [58:0] reversed  = {1'b0, below} - {1'b0, above};
    wire [64:0] noise     = total - {5'd0, window};

    // shared divider
    wire        fraction_step  = (state == FRAC_START);
    wire        divide_start   = (state == SINR_START) || fraction_step;
    wire [64:0] divide_high    = fraction_step ? {1'b0, operand[64:1]} : {8'd0, operand[64:8]};
    wire [15:0] divide_low     = fraction_step ? {operand[0], 15'd0} : {operand[7:0], 8'd0};
    wire        divide_done;
    wire [15:0] quotient;
    wire        saturated;

    divider #(
        .WIDTH (65)
    ) u_divider (
        .clk           (clk),
        .clear         (clear),
        .start         (divide_start),
        .dividend_high (divide_high),
        .dividend_low  (divide_low),
        .divisor       (divisor),
        .done          (divide_done),
        .quotient      (quotient),
        .saturated     (saturated)
    );

    // For a peak inside 1 to 126, E[P-1] < E[P] and E[P+1] <= E[P], so den is at
    // least 1 and |num| at most den: the quotient never passes 2^15 and the
    // fraction needs neither the zero nor the clamp case of the rule.
    always @(posedge clk) begin
        if (clear) begin
            state     <= IDLE;
            res_valid <= 1'b0;
        end else begin
            res_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (start)
                        state <= PRODUCT;
                end
                PRODUCT: begin
                    state <= SINR_START;
                end
                SINR_START: begin
                    state <= MAGNITUDE;
                end
                MAGNITUDE: begin
                    state <= SINR_WAIT;
                end
                SINR_WAIT: begin
                    if (divide_done) begin
                        if (at_edge) begin
                            res_valid <= 1'b1;
                            state     <= IDLE;
                        end else begin
                            state <= FRAC_START;
                        end
                    end
                end
                FRAC_START: begin
                    state <= FRAC_WAIT;
                end
                FRAC_WAIT: begin
                    if (divide_done) begin
                        res_valid <= 1'b1;
                        state     <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Every step is a single add of registered values, so the edge flags
    // are taken from the peak as the cell starts, and den is built in two
    // steps: 2 * E[P] - em after the SINR, less ep as the fraction starts.
    always @(posedge clk) begin
        case (state)
            IDLE: begin
                if (start) begin
                    operand   <= best_times_124;
                    at_edge   <= (peak == 7'd0) || (peak == 7'd127);
                    near_edge <= (peak == 7'd1) || (peak == 7'd126);
                end
            end
            PRODUCT: begin
                operand <= operand + correction + {64'd0, subtract_best};
                divisor <= noise;
            end
            SINR_START: begin
                operand  <= {{6{numerator[58]}}, numerator};
                negative <= numerator[58];
            end
            MAGNITUDE: begin
                if (negative)
                    operand <= {6'd0, reversed};
            end
            SINR_WAIT: begin
                if (divide_done) begin
                    res_peak     <= peak;
                    res_edge     <= at_edge;
                    res_sinr     <= saturated ? 16'hFFFF : quotient;
                    res_fraction <= 17'd0;
                    divisor      <= {6'd0, best, 1'b0} - {7'd0, below};
                end
            end
            // The divider reads the divisor only from the cycle after its start
            FRAC_START: begin
                divisor <= divisor - {7'd0, above};
            end
            FRAC_WAIT: begin
                if (divide_done)
                    res_fraction <= negative ? (17'd0 - {1'b0, quotient}) : {1'b0, quotient};
            end
            default: begin
            end
        endcase
    end

endmodule
